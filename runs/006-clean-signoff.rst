One make signoff from a clean checkout
======================================

Commit ae38460, the first with the frozen outline among the limits, was
cloned into a new folder, ``build/`` was linked to a new, empty folder, and
``make signoff`` was run as one command at the pinned four threads. It
rebuilt both levels from their sources to GDS, ran the sign-off command on
the partition and then on the top, and ran the project's own checks. It
ended after 52 minutes 20 seconds with exit status 0.

Stages
------

.. list-table::
   :header-rows: 1

   * - step
     - ended after (min:s)
     - took (min:s)
   * - partition synthesis to GDS and views
     - 0:48
     - 0:48
   * - top synthesis to GDS
     - 2:54
     - 2:06
   * - partition sign-off run
     - 20:50
     - 17:56
   * - top sign-off run
     - 51:41
     - 30:51
   * - own checks
     - 52:20
     - 0:39

Within the levels, placement took 9 s (partition) and 11 s (top), the clock
stage 8 s and 29 s, routing 14 s and 26 s, and the top's GDS merge 42 s.

Sign-off
--------

Both runs passed every check, the outline goals and the ``record`` check
against ``runs/signoff.csv`` among them (not ``--record`` runs)::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS segment_correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 1610 s
    PASS  lvs          11 of 11 items passed, 1290 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS scan_correlator: 31 passed; not applicable: frozen, rebuilt, faults

The own checks printed::

    PASS: static drop of the block, at most 30 mV on each rail
    PASS: flat timing of the block
    PASS: clk_core insertion 3.830 ns, at most 5.1
    PASS: skew over clk_core and clk_cfg 0.364 ns, at most 0.8
    PASS: scan shift of segment_correlator
    PASS: control outputs of the RTL of segment_correlator after reset
    PASS: control outputs of the netlist of segment_correlator after reset
    PASS: hold-fix cells of segment_correlator take 0.34% of the standard-cell area (at most 10%)
    PASS: scan shift of scan_correlator
    PASS: control outputs of the RTL of scan_correlator after reset
    PASS: control outputs of the netlist of scan_correlator after reset
    PASS: hold-fix cells of scan_correlator take 0.73% of the standard-cell area (at most 10%)

Figures against the records
---------------------------

Every figure in ``runs/signoff.csv`` came out exactly as recorded, to the
last digit given there: slack, areas, cells, endpoints, exceptions, power,
wire length and the bench figures of both levels. The README's figures
agree as well.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack, slow corner
     - +0.829 ns
     - +0.561 ns (shift), +0.941 ns (func)
   * - hold slack, fast corner
     - +0.065 ns
     - +0.090 ns
   * - placed cells
     - 14,626
     - 22,317
   * - die
     - 1,625,136 um2 (goal at most 1,625,200)
     - 8,622,551 um2 (goal at most 8,622,600)
   * - clock latency, skew and slew
     - 1.684 ns, 0.191 ns, 70 ps
     - 3.579 ns, 0.127 ns, 60 ps
   * - IR drop
     - 0.38 mV
     - 0.48 mV
   * - power at the workload
     - 19.38 mW
     - 105.39 mW
   * - coverage, lines and branches
     - 100%, 100%
     - 99.7%, 99.3%
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20

Nothing failed, and nothing was re-recorded. The check of the generated
supply feed list and the partition bench's later tests were added after
this commit, so this run does not cover them. The top's DRC ran the kit's
main rules, as its configuration sets; the extra rules and the stricter
antenna deck were run on the same GDS by themselves (the record *The top's
GDS under the kit's full DRC rules*).
