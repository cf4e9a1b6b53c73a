Release 1.4
===========

Commit da09f64 was cloned into a new folder, ``build/`` was linked to a new,
empty folder, and ``make signoff`` was run once as one command, with four
threads for each layout stage and four checks side by side for each of the
four sign-off runs that go together. It built every layout (both levels to
GDS, the kit-update ECO of both, the blanking change of release 1.1, the
125 MHz grade of both levels, release 1.3's spare bases and metal-only
changes, and release 1.4's low-power levels with the top's hold ECO), ran
the thirteen sign-off runs in four streams, compared the layouts of
releases 1.1 to 1.3 with their recorded SHA-256, ran every own check on
every layout and wrote the hand-off views of all thirteen configurations.
It ended after 67 minutes 12 seconds with exit status 0. For its first
44 minutes the machine also ran ``.ci/run`` on another clone at low
priority.

An earlier run of the same command on commit 65e225f also ended with exit
status 0, after 75 minutes 13 seconds, alone on the machine, with the same
verdicts and figures. Its ``make handoff`` wrote the views of the eleven
earlier configurations only, because the low-power pair was missing from
the hand-off target's list. Commit da09f64 adds it, and changes nothing
else that a layout reads beyond comments, so the run was repeated.

Stages
------

The times are taken from the files that each step wrote, counted from the
start.

.. list-table::
   :header-rows: 1

   * - step
     - ended after (min:s)
   * - every layout
     - 8:34
   * - ``segment_correlator``, ``segment_correlator_eco``,
       ``segment_correlator_spares``, ``segment_correlator_lp``
     - 19:54, 20:35, 20:36, 20:42
   * - ``scan_correlator``, ``scan_correlator_eco``, ``scan_correlator_spares``,
       ``scan_correlator_lp``
     - 35:37, 36:43, 37:45, 38:41
   * - ``segment_correlator_125``, ``segment_correlator_metal``,
       ``scan_correlator_blanking``
     - 45:55, 47:44, 50:55
   * - ``scan_correlator_125``, ``scan_correlator_metal``
     - 59:19, 61:39
   * - released layouts, own checks of all six sets, hand-off views of all
       thirteen
     - 67:12

Released layouts
----------------

``make check-release-layouts`` found every final DEF and GDS of the eleven
released configurations equal to ``runs/release_1.1.sha256``,
``runs/release_1.2.sha256`` and ``runs/release_1.3.sha256`` (22 of 22
``OK``). The release 1.3 list was written from the working build of
release 1.3, whose four layouts the release 1.3 run had found byte for byte
equal. The DEF and GDS of both release 1.4 configurations are byte for byte
those of the working build of the record *Power recovery of release 1.4*,
and every sign-off figure of their runs equals that of the working build's
runs, simulation times aside.

Sign-off
--------

All thirteen whole runs passed, each with its ``record`` check against
``runs/signoff.csv``. ``lock`` was N/A because the clone has no locked
limits beside it; in the project's own checkout ``signoff lock`` passes.
The new configurations' check lines are in ``runs/LEVEL_lp_signoff.txt``,
each from its run's own log::

    SIGNOFF PASS segment_correlator_lp: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS scan_correlator_lp: 31 passed; not applicable: lock, rebuilt, faults

Power on the workload, typical corner: 15.651 mW for the partition (goal
17.0 mW) and 82.277 mW for the block (goal 92.0 mW).

Own checks
----------

``own-checks``, ``eco-own-checks``, ``blanking-own-checks``,
``grade-own-checks``, ``release13-own-checks`` and ``lp-own-checks``
passed with no ``FAIL`` line. Release 1.4's figures equal those of its
record: flat timing +0.925 / +0.215 ns (``func`` / ``shift``, slow corner)
and hold +0.041 ns, flat ``clk_core`` insertion 4.099 ns and skew 0.792 ns,
summed drop 0.87 / 0.88 mV, hold-fix cells 0.49% and 4.19%, 26 and 38 spare
clusters with the farthest register at 129.5 and 129.8 um, and the
lockstep comparison equal at every port in all 12 runs of each level. The
earlier releases repeated their figures.

Hand-off
--------

``build/handoff/`` holds the GDS, LEF, netlist, Liberty and SPEF at the
slow, typical and fast corners, and the SDC of modes ``func`` and
``shift`` of all thirteen configurations, each with a ``MANIFEST.txt`` that
names commit da09f64 and gives the SHA-256 of every file. Release 1.4's are
in ``LEVEL_lp/``, timed and extracted with the updated kit. They are not
committed.

CI
--

``.ci/run`` on a clean clone of da09f64 with an empty ``HOME`` passed in
44 minutes 5 seconds, at low priority beside this run, which took most of
the machine. Its test command now runs the function checks of each
release's pair of configurations side by side and includes both low-power
configurations and the lockstep comparison. It passed again, on the same commit
and alone on the machine, in 21 minutes 0 seconds. The commits after
da09f64 change only records and documents.

Not covered by this run: the kit's extra DRC rules and the stricter antenna
deck on the tops of release 1.4 (sign-off's DRC ran the kit's main rules on
the top and every rule on the partition), and the kit's own DRC script over
any flat top GDS but release 1.3's metal-only top.
