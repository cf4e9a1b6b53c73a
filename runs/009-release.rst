Release 1.0
===========

Commit e3e8c44 was cloned into a new folder, ``build/`` was linked to a new,
empty folder, and ``make signoff`` was run once as one command at the pinned
four threads for the flow and eight checks side by side for each sign-off
run. It built both levels from their sources to GDS, signed off both, wrote
the updated kit, applied the ECO to both levels, signed off both ECO
configurations, ran every own check on both layouts and wrote the hand-off
views. It ended after 99 minutes 9 seconds with exit status 0.

Stages
------

.. list-table::
   :header-rows: 1

   * - step
     - ended after (min:s)
     - took (min:s)
   * - partition synthesis to GDS and views
     - 1:23
     - 1:23
   * - top synthesis to GDS
     - 4:08
     - 2:45
   * - partition sign-off run
     - 28:24
     - 24:16
   * - top sign-off run
     - 49:12
     - 20:48
   * - updated kit, ECO of both levels, the partition's ECO views, GDS
     - 51:15
     - 2:03
   * - partition ECO sign-off run
     - 74:28
     - 23:13
   * - top ECO sign-off run
     - 95:46
     - 21:18
   * - own checks on both layouts
     - 97:36
     - 1:50
   * - hand-off views of all four
     - 99:09
     - 1:33

The kit's full DRC deck and a sign-off run of the top's extra rules ran on
the same machine at the same time, so the sign-off runs took longer than
with the machine to themselves.

Every layout came out byte for byte as in the clean build of the record
*One make signoff from a clean checkout* and the ECO built on it
(the same SHA-256 for the final DEF and GDS of all four), so the runs on
those files (the records *The top's GDS under the kit's full DRC rules* and
*Kit-update ECO of both levels*) hold for this release.

Sign-off
--------

All four whole runs passed, each with its ``record`` check against
``runs/signoff.csv``. The check lines are in ``runs/LEVEL_signoff.txt``::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS segment_correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS scan_correlator: 31 passed; not applicable: frozen, rebuilt, faults

    PASS  frozen       4 of 4 items passed, 137 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS segment_correlator_eco: 31 passed; not applicable: rebuilt, levels, faults

    PASS  frozen       4 of 4 items passed, 308 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS scan_correlator_eco: 32 passed; not applicable: rebuilt, faults

Own checks
----------

``make -k own-checks``::

    PASS: static drop of the block, at most 30 mV on each rail
    PASS: flat timing of the block
    PASS: clk_core insertion 3.830 ns, at most 5.1
    PASS: skew over clk_core and clk_cfg 0.364 ns, at most 0.8
    PASS: signoff/segment_correlator_sources.toml against the grid settings and the partitions' placement
    PASS: scan shift of segment_correlator
    PASS: control outputs of the RTL of segment_correlator after reset
    PASS: control outputs of the netlist of segment_correlator after reset
    PASS: hold-fix cells of segment_correlator take 0.34% of the standard-cell area (at most 10%)
    PASS: scan shift of scan_correlator
    PASS: control outputs of the RTL of scan_correlator after reset
    PASS: control outputs of the netlist of scan_correlator after reset
    PASS: hold-fix cells of scan_correlator take 0.73% of the standard-cell area (at most 10%)

``make -k eco-own-checks``::

    PASS: no instance of the 5 banned masters in build/segment_correlator_eco/final/final.def
    PASS: 39 cells changed beyond 1886 swaps, 0.27% of the start's 14626 standard cells (at most 5%)
    PASS: macros, die area and pins of build/segment_correlator_eco/final/final.def against build/segment_correlator/final/final.def
    PASS: no instance of the 5 banned masters in build/scan_correlator_eco/final/final.def
    PASS: 435 cells changed beyond 0 swaps, 1.95% of the start's 22317 standard cells (at most 5%)
    PASS: macros, die area and pins of build/scan_correlator_eco/final/final.def against build/scan_correlator/final/final.def
    PASS: hold-fix cells of segment_correlator take 0.46% of the standard-cell area (at most 10%)
    PASS: hold-fix cells of scan_correlator take 1.69% of the standard-cell area (at most 10%)
    PASS: static drop of the block, at most 30 mV on each rail
    PASS: flat timing of the block
    PASS: clk_core insertion 4.035 ns, at most 5.1
    PASS: skew over clk_core and clk_cfg 0.391 ns, at most 0.8

The scan shift check runs on the placed netlists by default. On the
identical clean build we also ran it on sign-off's final netlists of all
four layouts (``SCAN_NETLIST_LEVEL=build/signoff/LEVEL/layout/final.v``),
and every chain shifted through, the ECO's hold buffers included.

Hand-off
--------

``build/handoff/LEVEL`` and ``build/handoff/LEVEL_eco`` hold the GDS, LEF,
netlist, Liberty and SPEF at the slow, typical and fast corners, and the
SDC of modes ``func`` and ``shift`` of both levels, each with a
``MANIFEST.txt`` that names commit e3e8c44 and gives the SHA-256 of every
file. They are not committed.

Figures
-------

Every figure equals the records: the original levels' figures those of the
record *One make signoff from a clean checkout*, and the ECO's those of the
record *Kit-update ECO of both levels*. The README's table gives them. The
partition's control mutants are now caught 20 of 20, against 18 of 20
before, because its bench checks the fill-row rate and resets between clock
edges. The top's are 19 of 20, and the one survivor is listed in the README.

Not covered by this run: the top's DRC with the kit's extra rules and the
stricter antenna deck, which ran by themselves on the same GDS.
