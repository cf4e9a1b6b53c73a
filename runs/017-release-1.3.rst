Release 1.3
===========

Commit de4a000 was cloned into a new folder, ``build/`` was linked to a new,
empty folder, and ``make signoff`` was run once as one command, with four
threads for each layout stage and five checks side by side for each of the
three sign-off runs that go together. It built every layout (both levels to
GDS, the kit-update ECO of both, the blanking change of release 1.1, the
125 MHz grade of both levels, and release 1.3's spare bases and metal-only
changes of both levels with the changed copy's netlists), ran the eleven
sign-off runs in three streams, compared the layouts of releases 1.1 and
1.2 with their recorded SHA-256, ran every own check on every layout and
wrote the hand-off views of all eleven configurations. It ended after
56 minutes 31 seconds with exit status 0.

Two earlier starts of the same command were stopped. In the first, a
trailing comment put spaces into the path of the folder for the runs' logs,
so every run's log went to the root folder and every stream would have
failed. In the second, a clean clone had no changed copy's netlists,
because no layout needs them, so both metal configurations failed every
check on a missing ``files.synth`` and design description. ``make signoff``
now builds those netlists with the layouts (commit de4a000).

Stages
------

The times are taken from the files that each step wrote, counted from the
start. Nothing else ran on the machine.

.. list-table::
   :header-rows: 1

   * - step
     - ended after (min:s)
   * - every layout, the grade's top last
     - 7:02
   * - ``segment_correlator``, ``segment_correlator_eco``,
       ``segment_correlator_spares`` sign-off runs
     - 17:21, 17:35, 17:51
   * - ``scan_correlator``, ``scan_correlator_eco``, ``scan_correlator_spares``
     - 28:35, 28:50, 30:11
   * - ``segment_correlator_125``, ``segment_correlator_metal``,
       ``scan_correlator_blanking``
     - 38:04, 39:52, 40:25
   * - ``scan_correlator_125``, ``scan_correlator_metal``
     - 48:15, 52:03
   * - released layouts, own checks of all five sets, hand-off views of all
       eleven
     - 56:31

Released layouts
----------------

``make check-release-layouts`` found every final DEF and GDS of the seven
released configurations equal to ``runs/release_1.1.sha256`` and
``runs/release_1.2.sha256`` (14 of 14 ``OK``). The release 1.2 list was
written from a rebuild of commit d534616 (release 1.2's sources and flow,
with its records) on this machine, before any stage of release 1.3 was
added to the flow. The DEF and GDS of the four
release 1.3 configurations are byte for byte those of the working build of
the records *Spare-cell base of release 1.3* and *Metal-only change of
release 1.3*, and every sign-off figure of their runs equals that of the
working build's runs, simulation times aside. The three top GDS files of the
record *The tops of releases 1.2 and 1.3 under the kit's full rules* are
among them.

Sign-off
--------

All eleven whole runs passed, each with its ``record`` check against
``runs/signoff.csv``. ``lock`` was N/A because the clone has no locked
limits beside it; in the project's own checkout ``signoff lock`` passes.
The new configurations' check lines are in ``runs/LEVEL_spares_signoff.txt``
and ``runs/LEVEL_metal_signoff.txt``, each from its run's own log::

    SIGNOFF PASS segment_correlator: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS segment_correlator_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS segment_correlator_spares: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS scan_correlator: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS scan_correlator_eco: 31 passed; not applicable: lock, rebuilt, faults
    SIGNOFF PASS scan_correlator_spares: 31 passed; not applicable: lock, rebuilt, faults
    SIGNOFF PASS segment_correlator_125: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS segment_correlator_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS scan_correlator_blanking: 31 passed; not applicable: lock, rebuilt, faults
    SIGNOFF PASS scan_correlator_125: 31 passed; not applicable: lock, rebuilt, faults
    SIGNOFF PASS scan_correlator_metal: 31 passed; not applicable: lock, rebuilt, faults

Own checks
----------

``own-checks``, ``eco-own-checks``, ``blanking-own-checks``,
``grade-own-checks`` and ``release13-own-checks`` passed with no ``FAIL``
line. Release 1.3's figures equal those of its two records: flat timing
+0.317 / +0.176 ns (``func`` / ``shift``, slow corner) and hold +0.065 ns
on the metal-only change, flat ``clk_core`` insertion 4.070 ns and skew
0.394 ns (4.058 ns and 0.394 ns on the spare base), summed drop 0.89 mV,
hold-fix cells 0.45% and 1.64%, every spare check and both mask checks as
recorded. The earlier releases repeated their figures.

Hand-off
--------

``build/handoff/`` holds the GDS, LEF, netlist, Liberty and SPEF at the
slow, typical and fast corners, and the SDC of modes ``func`` and
``shift`` of all eleven configurations, each with a ``MANIFEST.txt`` that
names commit de4a000 and gives the SHA-256 of every file. Release 1.3's are
in ``LEVEL_spares/`` and ``LEVEL_metal/``, timed and extracted with the
updated kit. They are not committed.

CI
--

``.ci/run`` on a clean clone with an empty ``HOME`` passed twice: on commit
6c1ebb4 in 19 minutes 58 seconds while the machine also ran deck checks and
a stopped start of this run, and on commit bca103e in 15 minutes 39 seconds
after this run, alone on the machine. Its test command now includes the
changed copy's model tests and the lock, design, bench, mutant and coverage
checks of both metal configurations. The commits between bca103e and the
last one change only records and documents.

Not covered by this run: the kit's extra DRC rules and the stricter antenna
deck on the tops (run by themselves, see the record named above), and the
kit's own DRC script over any flat top GDS of releases 1.2 and 1.3.
