Area recovery of release 1.5
============================

Release 1.5 lays out release 1.4's netlists again at both levels in about
23% less area (configurations ``segment_correlator_compact`` and
``scan_correlator_compact``). The partition's die went from 1,625,136 to
1,249,737 um2 (goal 1,255,000) and the top's from 8,622,551 to
6,681,201 um2 (goal 6,700,000). Power on the workload is 15.76 mW a
partition (goal 16.0) and 82.07 mW for the block (goal 84.0). Both
configurations gave SIGNOFF PASS in both modes at both corners, and every
own check passed. The figures below come from the working build's
sign-off runs of commit 379c724, whose layouts and figures the release run
of commit aada835 repeated (the run record *Release 1.5*). No RTL changed.

Partition floorplan trials
--------------------------

Every trial has the outline of the plan (68% of the core as the placer
counts it, 1:1.5, die 915.84 by 1,364.58 um, the bank stack centred) and was
judged at placement, with the flow's own global route for the overflow, a
congestion map from a global route of the placed DEF
(``flow/lib/congestion_map.tcl``), worst paths by class
(``flow/lib/path_classes.tcl``) and a picture. "Crossing" counts the nets
with pins on both sides of the top of the stack (y = 962.04 um); release
1.4's placed partition has 232 by the same count.

.. list-table::
   :header-rows: 1

   * - trial
     - arrangement
     - placer density
     - overflow (tracks)
     - crossing nets
     - cells beside banks 2 and 3
     - worst setup slack at placement
   * - A
     - release 1.4's netlist, strips open
     - 0.75
     - 3
     - 186
     - 70, 13 of them registers
     - +1.214 ns (input ports)
   * - B
     - A with the read select reordered in the RTL, each bank's lane first
     - 0.75
     - 53
     - 190
     - 360, 55 of them registers
     - +0.330 ns (bank inputs)
   * - C
     - A with soft blockages over the strips beside banks 2 and 3
     - 0.75
     - 2
     - 140
     - 3 buffers and a register
     - -6.720 ns (mapping)
   * - D, taken
     - C at the density that the band north of the stack needs
     - 0.85
     - 1
     - 131
     - 1 buffer
     - +1.107 ns (bank inputs)

Worst setup slack by class at placement (slow corner, ``func``)::

    class                               A        B        C        D
    bank read                       1.343    1.242    1.343    1.343
    bank inputs                     1.811    0.330    2.139    1.427
    x/y generator and pre-rotation  1.359    1.192    1.420    1.355
    CORDIC stages                   1.413    1.355    1.294    1.173
    mapping                         2.542    1.736   -6.720    2.394
    scheduler                       1.480    1.512    1.535    1.475
    update unit                     1.566    1.203    1.549    1.140
    input ports                     1.214    1.184    1.215    1.137
    output ports                    1.925    1.923    1.960    2.115

* **A.** The placer already selects each bank's lane beside its capture
  registers on release 1.4's netlist: 186 nets cross, the plan's figure of
  about 180. But 70 cells, 13 of them registers, spill from the crowded
  band into the strips, 68 of them into the top 35 um of the strip beside
  bank 3.
* **B.** The read select was written lane first (``lane_state[bank]``
  from each bank's word, then the bank of each of the three rows), which
  synthesis took to 11,056 cells against 11,242. Placement spread 423
  cells into the strips, 360 of them beside bank 3, global route
  overflowed by 53 tracks, and the bank inputs lost 1.5 ns. We did not
  trace the cause further. Placement alone meets the crossing count, so the
  RTL stays release 1.4's and the reordering is not kept.
* **C.** With the strips beside banks 2 and 3 closed at the density of A,
  the band cannot hold the cells (286,600 um2 after scan in 352,300 um2),
  and the placer pushed part of the mapping logic into the upper pin
  channel (y = 756 um), behind bank 3 from the CORDIC's last stage
  (y = 971 um). Those nets detour through the strips, and the path from
  ``u_cordic.g_stage[15]`` to ``u_mapping.out_correlated`` missed by
  6.7 ns. Hard blockages gave the same at 0.75 (-4.678 ns).
* **D.** At 0.85 the band holds the logic, the strips hold one repeater,
  and 131 nets cross. Hard blockages at 0.85 gave +1.171 ns with two tracks
  of overflow, and open strips at 0.85 gave -0.006 ns with 49 tracks, so
  D is the soft blockages at 0.85 (``repeater_strips {2 3}``,
  ``place_density 0.85``).

.. image:: compact_trial_a_congestion.png
   :width: 200
.. image:: compact_trial_b_congestion.png
   :width: 200
.. image:: compact_trial_c_congestion.png
   :width: 200
.. image:: compact_trial_d_congestion.png
   :width: 200

Congestion of A, B, C and D from left to right (``compact_trial_*_place.png``
are the placements). In D the strips beside banks 1 and 2 are the most used
gcells: they carry the lower channel's lanes (banks 0 and 1) up to the upper
channel and the band. The close views of the channels' west mouths
(``compact_trial_*_mouths.png``) show no overflow at either mouth in D:
its one track over lies inside the lower pin channel, at x = 504 to 533 um
(105% of what detailed routing can fill there). The routed partition's
global route reported one track over on one gcell edge, and detailed
routing ended with no violation.

Top floorplan
-------------

The top's spine is 350.28 um, which gives the die of the plan. The first
layout spread the 150 ``cfg_`` and ``det_`` pins from the spine's south
side to the north edge, beside the detector buffer, which stood 60 um east
of the west edge. Sign-off's ``antenna`` failed on it::

    FAIL  antenna      0 of 1 items passed, 74 s
            fail nets: 1 nets break an antenna rule: cfg_araddr[5] on TopMetal1 at rebuffer3633/A (ratio 300.85, at most 200.00)

The pin stood at y = 1,512.42 um, beside the buffer, and repair had put the
port's buffer at x = 805 um, east of it, so the port net ran over the
buffer on TopMetal1. The flow's antenna repair could not mend it, because
the port nets are held from repair. The pins now end 40 um above the
buffer's halo (``west_pins_above_buffer``): every ``cfg_`` pin is below the
halo and 38 ``det_`` pins beside the buffer, whose wires run down in the
60 um gap (242 upright tracks on Metal2 and Metal4). The antenna check then
passed.

.. image:: scan_correlator_compact_congestion.png
   :width: 600

The top's congestion at placement: the spine's south band, where the
partitions' buses turn into the spine, is the most used, and the flow's
global route reported one track over on one gcell edge.

Clock offsets
-------------

Release 1.4's offsets were not carried over. Each was read at the fast
corner from the clock stage's arrivals on placement estimates
(``cts/arrivals.rpt``) and the final stage's on extraction
(``final/arrivals.rpt``), mean over the top's own registers:

.. list-table::
   :header-rows: 1

   * - tree
     - ``clk_core`` estimated / extracted
     - ``clk_cfg`` estimated / extracted
     - estimate's error, ``clk_core`` / ``clk_cfg``
     - offset taken
   * - first compact tree, pins to the north edge, offset 0
     - 1.679 / 1.385 ns
     - 1.682 / 1.513 ns
     - 0.294 / 0.169 ns
     - 0.13 ns
   * - first tree of the final floorplan, offset 0.13 ns
     - 1.658 / 1.272 ns
     - 1.527 / 1.338 ns
     - 0.386 / 0.189 ns
     - 0.20 ns
   * - final, offset 0.20 ns
     - 1.658 / 1.295 ns
     - 1.438 / 1.252 ns
     -
     -

With 0.20 ns ``clk_cfg`` lands 0.043 ns before ``clk_core`` at the fast
corner and 0.020 ns after it at the slow corner, against 0.128 ns late at
the fast corner on the first tree. On the first compact tree the
partitions' flops, extracted, came 0.03 ns before the top's own at the
fast corner (pins at 0.657 to 0.701 ns, and 0.666 ns inside the partition,
against 1.385 ns), so ``flat_input_offset`` is 0.05 ns. The partition's
tree reaches 1.675 ns at the slow corner, so ``block_insertion`` is
1.75 ns.

The first layout of the final floorplan had 3.15% of the top's cell area in
hold-fix cells, over the 2% aim: 759 hold buffers at the clock stage and
302 at global route. The registers that the hold buffers' chains end on
were mostly in ``u_row_control`` and ``u_translation_scaler``, which load
settings from registers on ``clk_cfg``. On the estimates the ``clk_cfg``
chain stands 0.20 ns ahead of ``clk_core`` by design, so repair padded the
paths between the two clocks for a skew that extraction removes. Repair on the
estimates now gives ``clk_cfg`` the chain's aim back as source latency
(``hold_clock_credit``), and the routed top's hold ECO repairs what
extraction shows. The clock stage then inserted 346 hold buffers, global
route 10 and the ECO 261, and the share fell to 1.44%.

The flat skew over ``clk_core`` and ``clk_cfg`` is 0.470 ns (aim 0.6 ns,
limit 0.8 ns), with an insertion of 3.206 ns. Its ends are the groups of the
plan: the earliest sinks are the partitions' bank input registers on the
falling edge (2.736 ns, ``u_segment_1/g_bank[2].u_bank.memory_enable``), on
the banks' branch, which is early by design, and the latest the output
merge's gated entries (3.206 ns,
``u_output_merge.g_buffer[3].u_buffer.g_entry[6]``). Release 1.4's 0.792 ns
came from the same two groups on a trunk 0.65 mm longer. No step of our
own balances the gated groups: as in release 1.4, each gate is placed at
its registers before the tree builder runs, and its result met the aim.
How the tree builder counts each gate's delay was not checked apart; the
flat clock check measures the outcome.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.4
     - partition 1.5
     - top 1.4
     - top 1.5
   * - die area
     - 1,625,136 um2
     - 1,249,737 um2
     - 8,622,551 um2
     - 6,681,201 um2
   * - core area
     - 1,585,669 um2
     - 1,215,162 um2
     - 8,526,403 um2
     - 6,596,491 um2
   * - utilization as the placer counts it, before scan
     - 52.2%
     - 68.1%
     - 81.3% (partitions as macros)
     - 82.3%
   * - placed density in the rows beside the macros
     - 32.5%
     - 53.8%
     - 23.9%
     - 30.3%
   * - setup slack, slow, ``func`` / ``shift``
     - +0.943 / +1.938 ns
     - +0.542 / +2.208 ns
     - +0.839 / +1.179 ns
     - +0.932 / +0.911 ns
   * - hold slack, fast
     - +0.033 ns
     - +0.037 ns
     - +0.084 ns
     - +0.080 ns
   * - flat timing, setup ``func`` / ``shift``, hold
     -
     -
     - +0.925 / +0.215 ns, +0.041 ns
     - +0.850 / +0.829 ns, +0.037 ns
   * - flat insertion, skew
     -
     -
     - 4.099 ns, 0.792 ns
     - 3.206 ns, 0.470 ns
   * - hold-fix cells
     - 0.49%
     - 1.17%
     - 4.19%
     - 1.44%
   * - static drop, each level (summed)
     - 0.36 mV
     - 0.55 mV
     - 0.57 mV (0.88 mV)
     - 0.79 mV (1.34 mV)
   * - placed cells
     - 15,339
     - 15,513
     - 21,351 (block 82,707)
     - 20,233 (block 82,285)
   * - wire length
     - 1.047 m
     - 1.015 m
     - 2.317 m
     - 2.122 m
   * - power: registers, clock tree and gates, logic, SRAMs
     - 8.12, 3.02, 2.09, 2.42 mW
     - 8.18, 2.97, 2.20, 2.42 mW
     - 9.90, 3.87, 3.74, 2.16 mW
     - 9.88, 3.60, 3.41, 2.16 mW
   * - power, total (block at the top)
     - 15.65 mW
     - 15.76 mW
     - 82.28 mW (own 19.68)
     - 82.07 mW (own 19.05)
   * - leakage, typical corner
     - 5.41 uW
     - 5.43 uW
     - 5.72 uW
     - 5.31 uW

The partition lost 0.4 ns of setup at the slow corner. On the routed
base (``make paths-segment_correlator_compact COMPACT_PATH_STAGE=final``)
its worst class is now the input ports, from ``row_fill_count[0]`` through
nine gates into the cell buffer's ``in_ready`` (+0.480 ns on the flow's
extraction, +0.950 ns in release 1.4), ahead of the x/y generator
(+0.734 ns) and the CORDIC stages (+0.790 ns), whose logic is packed
tighter in the band. It also gained 0.1 mW, in its logic and scheduler. The top's own cells fell from 19.68 to
19.05 mW, with a shorter trunk and 24% fewer combinational instances
(fewer repeaters), so the block is 0.21 mW below release 1.4.

.. image:: segment_correlator_compact_final.png
   :width: 250
.. image:: scan_correlator_compact_final.png
   :width: 450

Own checks
----------

``make -k compact-own-checks`` runs every check of the low-power
configurations on the compact layouts (banned cells, hold-fix share, summed
drop, scan shift through every chain, four-state reset simulation, flat
timing and flat clock, spare clusters, the feed points of the partition's
sign-off) and adds ``scripts/compact_check.py``: the utilization as the
placer counts it, the placed density beside the macros against the placer's
density, the macro sites of the compact floorplan, and every pin's edge and
order against release 1.4, with the partition's layer, pitch and clock-pin
spacing. Each new check was seen to fail once:

* utilization on release 1.4's partition DEF: 52.17% against 68%;
* density on a copy with every ``fill_8`` named a logic cell: 120.7%;
* pins on a copy with ``row_cos[0]`` and ``row_cos[1]`` swapped: order and
  pitch, and on a copy with one pin moved by one site: two spacings;
* macros on a copy with bank 2 unmirrored, and on release 1.4's top, whose
  buffer leaves no upright track beside it.

Not checked
-----------

* The reordered read select of trial B was judged at placement only; no
  bench or equivalence run was made on it.
* The partition's setup slack at the slow corner fell from +0.943 to
  +0.542 ns; no path was worked on, since every limit holds and the
  compact levels are on the updated kit already.
* The kit's own DRC script over the flat GDS of both tops is in the run
  record *Release 1.5*.
