Top level through routing and its first sign-off runs
=====================================================

The top ``scan_correlator`` was taken from placement through its clock
trees, repair, antenna protection, routing, fill and a GDS merged with the
partition's, on the partition views of the signed-off partition. The figures
below come from the sign-off runs of that layout.

Stages
------

The table gives the final layout, after the changes below. Setup is taken
at the slow corner in mode ``func`` and hold at both corners, with 5%
derates. Placement uses ideal clocks, the clock-tree stage placement
estimates, and the later stages the flow's own extraction. Area includes
the four partitions and the detector buffer (6,651,195 um2). Run times are
on four threads. Detailed routing took 14 s, so it kept four.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow (edges)
     - DRC
     - area (um2)
     - run time (s)
   * - place
     - -0.066
     - -0.066
     -
     - 0
     -
     - 7,038,475
     - 13
   * - cts
     - +0.748
     - 0
     - +0.080
     -
     -
     - 7,048,440
     - 30
   * - route
     - +0.940
     - 0
     - +0.075
     - 0
     - 0
     - 7,060,364
     - 41
   * - final, with the GDS
     - +0.940
     - 0
     - +0.077
     -
     - 0
     - 7,060,364
     - 72
   * - sign-off, both modes
     - +0.561
     - 0
     - +0.090
     -
     - 0
     - 7,060,364
     - 1,430

The placement overflow is read with the routing adjustments. Sign-off's
worst setup is in mode ``shift``, and it is +0.941 ns in mode ``func``.

Clock trees
-----------

``clk_core`` enters at the south end of the west edge, runs north in the
west margin and east along the spine, and drops to each partition's clock
pin. The top's own sinks are balanced to the partitions' internal insertion,
and ``clk_cfg`` follows the same trunk. The project's flat clock check
(``make check-flat-clock``) read both levels' extracted netlists::

    clk_core   14403 sinks, latency 3.407 to 3.773 ns
    clk_cfg      217 sinks, latency 3.759 to 3.807 ns
    PASS: clk_core insertion 3.773 ns, at most 5.1
    PASS: skew over clk_core and clk_cfg 0.399 ns, at most 0.8

Sign-off
--------

A first run with ``--only`` on the structure, crossing, layout and timing
groups failed on unlisted constant outputs and unread inputs (the AXI
responses and protection bits, which the interface fixes), unlisted reset
crossings, seven ports without a buffer, and reset recovery and setup in
shift mode into the partitions. The configuration now lists the AXI ports
and the crossings with their reasons, every switching port gets a buffer,
and the reset tree was rebuilt. The second run passed all 17 checks it ran:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner
     - +0.357 ns
   * - hold slack, fast corner
     - +0.048 ns
   * - clock latency and skew at the top's registers, slow corner
     - 3.615 ns, 0.166 ns
   * - clock slew at typical
     - 60 ps
   * - static IR drop
     - 0.53 mV
   * - placed cells of the top's own
     - 22,275
   * - die
     - 4369.92 x 1973.16 um

The whole run that followed passed every check up to routing, timing,
power, coverage and the RTL comparison, and failed LVS on one item::

    FAIL  lvs          10 of 11 items passed
            fail gds/macros: 1 macros differ from their own GDS files: segment_correlator

The GDS merge had kept a renamed copy of the partition cell beside the
partition's own. It now points every instance at the one partition cell.
The top rebuilt from the committed flow gives the same DEF and GDS as this
layout, and on it ``--only lvs,levels`` passed::

    PASS  lvs          11 of 12 items passed (the twelfth: the pending row, now removed)
            note: black boxes, not checked inside: segment_correlator (passed in build/signoff/segment_correlator/report.json)
    PASS  levels       1 of 1 items passed

The whole run's DRC with the kit's extra rules had run single-threaded for
over an hour without ending. The top holds over 10,000 cells, so its
configuration now runs the main rules, as a release of that size does (the
partition runs the extra rules and passes them). The whole run on the
rebuilt layout then passed, with ``--record``::

    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS scan_correlator: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures: setup +0.854 ns and hold +0.060 ns (fast corner), both
modes; clock latency 3.573 ns and skew 0.172 ns at the top's registers;
clock slew 61 ps; IR drop 0.48 mV; 22,219 placed cells; power 105 mW for
the block on the workload.

Hold on the memory-controller inputs, flat
------------------------------------------

Timed flat, one input missed hold at the fast corner::

    Startpoint: fill_req_ready (input port clocked by clk_core)
    Endpoint: u_fill_distributor.request_valid$_DFFE_PP0P_
                                1.312    1.312   clock network delay (propagated)
                                1.579    1.579   clock network delay (propagated)
                                        -0.041   slack (VIOLATED)

The flat session takes the port budgets from the mean arrival over the
registers of both levels, and at the fast corner the partitions' flops
arrive about 0.2 ns before the top's own. The top's own run takes the mean
over the top's registers alone, and met hold on the same path. Hold repair
in the clock stage now counts the inputs on ``clk_core`` (``fill_``,
``wb_``, ``conv_``) 0.25 ns early. A hold margin of 0.15 ns on every path
also cleared it by the flow's own extraction, for 345 more hold buffers
where the offset takes 110.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - flat hold, fast corner
     - -0.041 ns (``fill_req_ready``)
     - +0.041 ns (inside a partition)
   * - flat setup, shift mode, slow corner
     - +0.099 ns
     - +0.337 ns
   * - setup slack, sign-off, both modes
     - +0.854 ns
     - +0.561 ns
   * - hold slack, sign-off, fast corner
     - +0.060 ns
     - +0.090 ns
   * - hold-fix cells
     - 204, 0.47% of cell area
     - 314, 0.73% of cell area
   * - flat ``clk_core`` insertion and skew
     - 3.773 ns, 0.399 ns
     - 3.830 ns, 0.364 ns

The worst sign-off setup path is now a reset path in shift mode, which the
shift pass of repair settles differently with the new hold cells. The
whole run on the new layout, with ``--record``, passed as well::

    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS scan_correlator: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup is +0.941 ns in mode ``func`` and +0.561 ns in mode ``shift`` at the
slow corner, hold +0.090 ns at the fast corner in both modes. The clock
latency is 3.579 ns and the skew 0.127 ns at the top's registers, the clock
slew 60 ps at typical, the IR drop 0.48 mV, and the top has 22,317 placed
cells.

A run of the same layout with the configuration before ``[decks]`` was
added ran the kit's extra DRC rules as well, with the partitions as black
boxes, and passed them in about 50 minutes.

Own checks on this layout
-------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - hold-fix share
     - 314 cells, 0.73% of standard-cell area (partition 0.34%)
   * - scan shift, every top chain through the partitions
     - pass
   * - flat clock insertion and skew
     - pass (3.830 ns, 0.364 ns)
   * - flat timing, both modes, slow and fast
     - pass: setup +0.786 ns in ``func`` and +0.337 ns in ``shift`` at slow, hold +0.041 ns at fast
   * - summed IR drop
     - pass: VDD 0.85 mV, VSS 0.76 mV (top and partition added)
