Release 1.2
===========

Commit 0ebfda3 was cloned into a new folder, ``build/`` was linked to a new,
empty folder, and ``make signoff`` was run once as one command, with four
threads for each layout stage and seven checks side by side for each of
the two sign-off runs that go together. It built every layout (both levels
to GDS, the kit-update ECO of both, the blanking change of release 1.1 and
the 125 MHz grade of both levels), ran the seven sign-off runs in two
streams, compared the released layouts with release 1.1's, ran every own
check on every layout and wrote the hand-off views of all seven
configurations. It ended after 90 minutes 17 seconds with exit status 0.

Stages
------

The times are taken from the files that each step wrote, counted from the
start. The CI run of the same commit (``.ci/run`` on another clean clone,
with an empty ``HOME``) shared the machine for the first 23 minutes and
passed.

.. list-table::
   :header-rows: 1

   * - step
     - ended after (min:s)
   * - every layout, the grade's top last
     - 10:29
   * - ``segment_correlator`` sign-off run
     - 29:57
   * - ``segment_correlator_eco`` sign-off run
     - 30:44
   * - ``scan_correlator`` sign-off run
     - 48:48
   * - ``scan_correlator_eco`` sign-off run
     - 50:34
   * - ``segment_correlator_125`` sign-off run
     - 66:37
   * - ``scan_correlator_blanking`` sign-off run
     - 69:56
   * - ``scan_correlator_125`` sign-off run
     - 83:42
   * - released layouts against release 1.1, own checks of all four sets,
       hand-off views of all seven
     - 90:17

Released layouts
----------------

``make check-release-layouts`` found every final DEF and GDS of the five
released configurations equal to ``runs/release_1.1.sha256`` (10 of 10
``OK``). The release 1.1 top's DEF and GDS begin 71ccc1a7 and c5ea739a, as
in the record *Release 1.1*, and the release 1.0 top's GDS 9f38533d, as in
the record *The top's GDS under the kit's full DRC rules*, so the runs made
on those files hold for this release. The grade's final DEF and GDS of both
levels are byte for byte those of the working build of the record *Speed
grade 125 MHz*.

Sign-off
--------

All seven whole runs passed, each with its ``record`` check against
``runs/signoff.csv``. ``lock`` was N/A because the clone has no locked
limits beside it; in the project's own checkout ``signoff lock`` passes.
The grade's check lines are in ``runs/LEVEL_125_signoff.txt``::

    SIGNOFF PASS segment_correlator: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS segment_correlator_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS scan_correlator: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS scan_correlator_eco: 31 passed; not applicable: lock, rebuilt, faults
    SIGNOFF PASS segment_correlator_125: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS scan_correlator_blanking: 31 passed; not applicable: lock, rebuilt, faults
    SIGNOFF PASS scan_correlator_125: 31 passed; not applicable: lock, rebuilt, faults

The changed top's bench now holds the detector-reset section of
``bench_det_reset.patch`` in its run ``blank_reset``, and passed with it.
Its mutant draw caught 30 of 30 and 19 of 20 control mutants, the survivor
being the known one of the README.

Own checks
----------

``own-checks``, ``eco-own-checks``, ``blanking-own-checks`` and
``grade-own-checks`` passed with no ``FAIL`` line. The grade's figures equal
those of the record *Speed grade 125 MHz*: flat timing +0.410 ns
(``func``) and +0.239 ns (``shift``) at the slow corner, hold +0.026 ns at
the fast corner, flat ``clk_core`` insertion 3.677 ns, skew over
``clk_core`` and ``clk_cfg`` 0.676 ns, summed drop 0.97 mV, hold-fix cells
0.38% and 1.26%. The released layouts repeated release 1.1's figures.

Hand-off
--------

``build/handoff/`` holds the GDS, LEF, netlist, Liberty and SPEF at the
slow, typical and fast corners, and the SDC of modes ``func`` and
``shift`` of all seven configurations, each with a ``MANIFEST.txt`` that
names commit 0ebfda3 and gives the SHA-256 of every file. The grade's are
in ``segment_correlator_125/`` and ``scan_correlator_125/``, timed and
extracted with the updated kit and the grade's clocks. They are not
committed.

Not covered by this run: the extra DRC rules, the stricter antenna deck and
the kit's own DRC script on the grade's top GDS.
