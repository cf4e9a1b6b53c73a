Spare-cell base of release 1.3
==============================

Release 1.3 starts from release 1.1 (the partition after the kit-update
ECO, the top after the blanking change) with clusters of spare cells added
at both levels, so that later changes can be made in metal only. The spare
stage (``flow/*/spares.tcl`` over ``flow/lib/spare_stage.tcl``) works on the
released routed databases. The figures come from the stage and from the
whole sign-off runs of ``segment_correlator_spares`` and
``scan_correlator_spares`` in the working build at commit 3b27db9 (the
first runs with ``--record``), and from ``make release13-own-checks``.

Clusters
--------

Each cluster holds the 20 cells of the plan's mix (doc/plan, section Spare
cells and a metal-only change): one NAND2, NOR2, AND2, OR2, XOR2, XNOR2,
AOI21, OAI21, MUX2, scan flip-flop with reset, antenna diode and tie-high,
two drive-2 inverters, two drive-2 buffers, and the four tie-low cells that
hold the cluster's 28 inputs at the kit's fanout limit of 8. The centres
are chosen from the level's registers (``flow/lib/spare_clusters.py``):
greedily, each time the grid point that brings the most registers not yet
covered within 130 um, then moved to the mean of the registers nearest
each. The cells are legalized into the free sites nearest their centre
with every signed-off cell locked, and only their tie nets are routed.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - registers of the level
     - 2,805
     - 3,630
   * - clusters
     - 27
     - 35
   * - spare cells
     - 540 (3.6% of the placed cells)
     - 700 (2.9%)
   * - farthest register from a cluster's centre (placed cells' mean)
     - 129.7 um, ``g_bank[2].u_bank.read_data[38]``
     - 131.8 um, ``u_fill_distributor.delay_second[57]``
   * - largest distance of a cluster's cell from its centre
     - 33.7 um (cluster 10); cluster 26's flip-flop was placed 53 um from
       its centre, where an 18 um gap was free
     - 43.9 um (cluster 27)
   * - tie nets routed, router violations at the end
     - 108, 0
     - 140, 0

The partition's clusters lie over its logic north of the banks, five in
each of the two pin channels between the banks. The top's cover the spine
from the configuration registers at the west end to the output merge under
the ``conv_`` pins. The spare map
(``runs/segment_correlator_spares_map.png``, ``runs/scan_correlator_spares_map.png``)
shows each spare with a 10 um margin. The spare check's table, from
``make check-spares-segment_correlator_spares``::

    cluster     x um     y um cells spread nand2  nor2  and2   or2  xor2 xnor2 aoi21 oai21  mux2   inv   buf  flop diode tiehi tielo
         0    185.3    261.6    20   14.2     1     1     1     1     1     1     1     1     1     2     2     1     1     1     4
    ...
     total                     540           27    27    27    27    27    27    27    27    27    54    54    27    27    27   108
    27 clusters, 540 spare cells, 0 in use, 2805 registers, farthest g_bank[2].u_bank.read_data[38]$_DFF_P_ at 129.7 um
    PASS spare cells of build/segment_correlator_spares/final/final.def

The check was seen to fail on a copy of the partition's base with one
buffer turned into a drive-1 buffer, one XOR2 into a NAND2 and one cluster
moved to the die's corner::

    FAIL spare_c05_buf_0: banned cell sg13g2_buf_1
    FAIL spare_c05_buf_0: sg13g2_buf_1, not sg13g2_buf_2
    FAIL spare_c11_xor2_0: sg13g2_nand2_1, not sg13g2_xor2_1
    FAIL register u_scheduler.request_address[3][4]$_DFF_P_ lies 150.7 um from its nearest cluster, over 150 um

Sign-off
--------

Both configurations gave SIGNOFF PASS in both modes and at the three
corners, with ``[frozen]`` from release 1.1's final DEF of the level::

    PASS  frozen       6 of 6 items passed
            pins 0 changes, pin_order 0 changes, outline 0 changes, placement 0 changes, clock_tree 0 changes
            note: clock_tree: frozen.except allows 27 changes          (35 at the top)
    SIGNOFF PASS segment_correlator_spares: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS scan_correlator_spares: 31 passed; not applicable: rebuilt, faults, record

The clock-tree exceptions are the tied spare flip-flops, one a cluster.
Sign-off counts 229 and 385 nets rerouted: the tie nets and the neighbours
that the router moved.

Sign-off also counts 486 and 630 cells added against the 540 and 700 placed
spares, 18 of each cluster's 20 cells. At the top, the instances added
between the netlists that ``[frozen]`` writes (``start.v`` and ``final.v``
in the check's folder) are the 700 spares and 1,042 fill cells, and
``cells_added`` counts only instances that have a connection and are not
physical cells. The two left out of each cluster are the antenna diode
(``spare_cNN_diode_0``, ``sg13g2_antennanp``) and the tie-high
(``spare_cNN_tiehi_0``). The kit's Liberty gives the diode one input and
no output, so sign-off classes it with the fill cells as physical. The
tie-high has no net on its output until a change needs a constant 1, so it
has no connection in the netlist. Both are placed and are in the spare
check's table, and ``cells_added`` stays two a cluster below the placed
count (54 in the partition, 70 at the top).

Before and after
----------------

Slack is sign-off's: setup at the slow corner (the worst of setup,
recovery and output checks), hold at the fast corner. Flat timing and the
flat clock are the own checks, and power is on the bench workload at the
typical corner.

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.1
     - partition spares
     - top 1.1
     - top spares
   * - setup ``func`` / ``shift``
     - +0.785 / +1.945 ns
     - +0.785 / +1.942 ns
     - +0.329 / +0.211 ns
     - +0.319 / +0.209 ns
   * - hold, both modes
     - +0.057 ns
     - +0.057 ns
     - +0.073 ns
     - +0.073 ns
   * - flat timing, setup ``func`` / ``shift``, hold
     -
     -
     - +0.172 (worst of both) / +0.065 ns
     - +0.317 / +0.175 ns, +0.065 ns
   * - flat ``clk_core`` insertion / skew
     -
     -
     - 4.058 / 0.394 ns
     - 4.058 / 0.394 ns
   * - hold-fix share of cell area
     - 0.46%
     - 0.45%
     - 1.67%
     - 1.64%
   * - static IR drop, level and summed (``VDD``, ``VSS``)
     - 0.41 mV
     - 0.40, 0.32 mV
     - 0.49 mV, 0.90 mV
     - 0.49, 0.48 mV; 0.89, 0.80 mV
   * - placed cells
     - 14,665
     - 15,205
     - 23,067
     - 23,767
   * - cell area
     - 298,710 um2
     - 305,226 um2
     - 418,177 um2
     - 426,624 um2
   * - power on the workload
     - 19.84 mW
     - 19.84 mW
     - 108.16 mW
     - 108.18 mW
   * - leakage, typical corner
     - 5.385 uW
     - 5.461 uW
     - 5.795 uW
     - 5.893 uW

The release 1.1 leakage is the base's less its spares' (0.076 uW in the
partition, 0.098 uW at the top), since every other cell and the workload are
the same. The spares draw no switching power: their inputs are tied and
their outputs open. The top's 0.01 ns less setup slack comes from the
neighbours that the router moved round the tie nets. The block holds
84,587 placed cells (four partitions and the top) and 17 SRAMs.

Power by group on the workload, sign-off's ``power`` figures:

.. list-table::
   :header-rows: 1

   * - group
     - partition spares
     - top spares
   * - sequential
     - 9.98 mW
     - 16.28 mW
   * - clock
     - 4.54 mW
     - 6.68 mW
   * - combinational
     - 2.12 mW
     - 3.68 mW
   * - macro
     - 3.21 mW (four banks)
     - 81.53 mW (four partitions, 79.38 mW, and the two-port SRAM, 2.16 mW)
   * - total
     - 19.84 mW
     - 108.18 mW

Own checks
----------

``make release13-own-checks`` passed on both spare bases: the spare
distribution above, no banned cell, macros, die and pins as in release 1.1
(4 macros and 245 pins, 5 macros and 432 pins), hold-fix share, scan shift
through every chain of both levels on the final netlists, no control
output unknown after reset (RTL and netlist), summed drop, flat timing
(``func`` +0.317 ns and ``shift`` +0.175 ns at the slow corner, hold
+0.065 ns at the fast corner, no loaded driver unannotated) and the flat
clock (insertion 4.058 ns, skew 0.394 ns).

A first run of those checks rebuilt the released layouts from the changed
RTL, because the check overrode the design description that also names the
RTL that the layouts are built from. The checks now take their design
descriptions by names of their own (``RESET_DESIGN_*``) and depend on no
layout, and a rebuild from the committed files gave every released and
release 1.3 layout byte for byte again (``make check-release-layouts`` and
the DEFs that sign-off judged).

Not checked
-----------

* The top's configuration runs the kit's main DRC rules; the extra rules
  and the stricter antenna deck ran by themselves on the top's GDS and
  passed (the record *The tops of releases 1.2 and 1.3 under the kit's full
  rules*).
* No fix was tried with the spares here; the metal-only change of release
  1.3 uses one at each level.
