Metal-only change of release 1.3
================================

Release 1.3 makes a cell inside the minimum range report no detection, and
``ID`` read 0x50534333 (the interface specification, section Minimum-range
detections). The change is the patch set ``eco/min_range_detect/`` on a copy
of the sources, applied after the blanking patches, and it is made in metal
only on the spare bases of the record *Spare-cell base of release 1.3*. The
figures come from the stages (``flow/*/metal.tcl``,
``flow/lib/metal_route.tcl``, ``flow/lib/metal_final.tcl``), the whole
sign-off runs of ``segment_correlator_metal`` and ``scan_correlator_metal``
in the working build at commit 3b27db9 (the first runs with ``--record``),
and ``make release13-own-checks``.

The change
----------

Both levels were synthesized again from the copy: the partition to 11,112
cells and 2,805 registers, as before, and the top to 17,323 cells and 3,630
registers (17,380 in release 1.1), as sign-off counts them. Each netlist is the reference for
equivalence of its level.

Each stage walks the spare base's netlist from a named register to the
point of the change, checking each cell's kind on the way, reads the slack
through that point, and takes the nearest unused spare of the kind needed:

.. list-table::
   :header-rows: 1

   * - level
     - point
     - spare
     - distance
     - slack there on the spare base
   * - partition
     - the NOR2 (``_08981_``) of the correlated flag and ``hit`` that forms
       the uncorrelated branch of the detect select, input B
     - AND2 ``spare_c23_and2_0`` of ``hit`` and ``u_update.select_missed``
     - 117.5 um
     - +4.144 ns (the popcount input of the select: +2.820 ns)
   * - top
     - the A21O (``blanking_cell_385``) ahead of ``cfg_rdata[0]``'s register,
       input B1, which holds the fields other than the blanking sector and
       is cleared by a NOR2B while address 0x00 is read
     - OR2 ``spare_c06_or2_0`` of those fields and the address 0x00 read
     - 50.5 um
     - +3.309 ns (``clk_cfg``)

Both points keep far more than the 0.1 ns the plan asks for, so neither
needed another point of its cone. The change's nets, four at each level,
are the two inputs' nets, the spare's output and the tie net that the spare
leaves:

.. list-table::
   :header-rows: 1

   * - level
     - nets routed
   * - partition
     - ``_00682_`` (``hit``), ``u_update.select_missed``,
       ``min_range_detect_hit``, ``spare_c23_tie_0``
   * - top
     - ``blanking_net_382`` (address 0x00 read), ``blanking_net_384`` (other
       fields), ``min_range_detect_id_bit``, ``spare_c06_tie_0``

Routing
-------

The first session connects the spare and writes the patched DEF with the
four nets unrouted. A second session reads that DEF, turns each of the
15,024 other nets of the partition (22,446 at the top) into a special net
whose wires and vias are fixed shapes, and routes the four nets on Metal2
to Metal5 (0 violations). Their entries alone are spliced into the patched
DEF (``flow/lib/splice_nets.py``), so that every other line stays as it
was, and a third session reads the spliced DEF for the database, the checks
and timing. The first try wrote the whole routed DEF from the second
session and stopped with ``ODB-0465`` (a pin-access patch of a held net
has no form as a special wire), so the held nets go back to plain nets
before that session writes its DEF.

Changed path after routing, the flow's own extraction at the slow corner::

    4.845 ^ _08944_/X (sg13g2_a21o_1)            hit
    5.223 ^ spare_c23_and2_0/X (sg13g2_and2_1)   +0.377 ns
    5.329 v _08981_/Y (sg13g2_nor2_1)
    5.672 ^ _09046_/Y (sg13g2_nor2b_1)            detect select
    5.978 ^ u_state_buffer.state_detect$_DFF_P_/D
            3.732   slack (MET)

.. list-table::
   :header-rows: 1

   * - changed path, slow corner
     - spare base
     - metal change
   * - partition, through the ``hit`` input of the branch
     - +4.144 ns
     - +3.732 ns
   * - top, through B1 of ``cfg_rdata[0]``'s A21O
     - +3.309 ns
     - +3.141 ns
   * - partition, hold through the new AND2 (fast corner)
     -
     - +0.387 ns
   * - top, hold through the new OR2 (fast corner)
     -
     - +0.382 ns

Masks
-----

``make check-masks-segment_correlator`` and ``check-masks-scan_correlator``
compare the spare base's GDS with the change's, cell by cell
(``scripts/mask_diff.py``)::

    cell                     layer                    added removed
    scan_correlator          Metal1 8/0                  12      20
    scan_correlator          Metal2 10/0                 38      42
    scan_correlator          Metal3 30/0                 32      34
    scan_correlator          Metal4 50/0                 49      12
    scan_correlator          Metal5 67/0                 42       2
    scan_correlator          Via1 19/0                   12      15
    scan_correlator          Via2 29/0                   10       8
    scan_correlator          Via3 49/0                   10       7
    scan_correlator          Via4 66/0                   22       1
    segment_correlator       Metal1 8/0                  10      19
    segment_correlator       Metal2 10/0                 58      54
    segment_correlator       Metal3 30/0                 44      40
    segment_correlator       Metal4 50/0                  9       6
    segment_correlator       Via1 19/0                   10       9
    segment_correlator       Via2 29/0                   19      17
    segment_correlator       Via3 49/0                    6       4
    layers changed: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
    PASS no cell placed or removed, and no frozen layer changed

The partition's change costs the Metal1 to Metal4 and Via1 to Via3 masks,
and the block's the Metal1 to Metal5 and Via1 to Via4 masks. No front-end
layer, TopVia1 or TopMetal1 changes. The check was seen to fail when
Metal2 was named frozen (``FAIL Metal2``).

Spares used and left
--------------------

One spare at each level is used. The rest stay as the next change's stock:

.. list-table::
   :header-rows: 1

   * - level
     - used
     - left, by kind
   * - partition (27 clusters)
     - AND2 of cluster 23
     - 27 NAND2, NOR2, OR2, XOR2, XNOR2, AOI21, OAI21, MUX2, flip-flops,
       diodes and tie-highs, 26 AND2, 54 drive-2 inverters and buffers
   * - top (35 clusters)
     - OR2 of cluster 6
     - 35 NAND2, NOR2, AND2, XOR2, XNOR2, AOI21, OAI21, MUX2, flip-flops,
       diodes and tie-highs, 34 OR2, 70 drive-2 inverters and buffers

Every cluster's centre and its cells by kind are in the spare check's
table (``make check-spares-segment_correlator_metal``,
``check-spares-scan_correlator_metal``), which lists the used spares with
their connections::

    used spare_c23_and2_0 sg13g2_and2_1 A=_00682_ B=u_update.select_missed X=min_range_detect_hit
    used spare_c06_or2_0 sg13g2_or2_1 A=blanking_net_384 B=blanking_net_382 X=min_range_detect_id_bit

Sign-off
--------

Both configurations gave SIGNOFF PASS in both modes and at the three
corners, with the partition change's views under the top::

    PASS  frozen       7 of 7 items passed
            base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
            clock_tree 0 changes, layer/TopVia1 0 changes, layer/TopMetal1 0 changes
    PASS  goals        metal_cells_added 0 (at most 0), metal_cells_removed 0 (at most 0),
                       metal_nets_rerouted 4 (at most 4)
    PASS  equiv        2805 of 2805 registers' next states proved equal to the synthesised netlist   (3630 at the top)
    SIGNOFF PASS segment_correlator_metal: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS scan_correlator_metal: 31 passed; not applicable: rebuilt, faults, record

The bench is the locked one with the blanking patches and the change's
bench patch. The partition's 12 runs include two ``min_range`` runs, and at
the top the sweep and the mid-scan ``COMMIT`` are sections of runs
``motion`` and ``backpressure``. Coverage 100% of lines and branches in the
partition, 99.69% and 99.35% at the top, mutants 30 of 30 at both levels.
The top's control draw keeps the survivor #103 of the earlier records. On a
copy with every patch but the RTL patch, every top run fails (``register
0x00 read 0x50534332, expected 0x50534333`` and detect bits of cells inside
the minimum range) and 11 of the 12 partition runs fail on such detect bits.

.. list-table::
   :header-rows: 1

   * - figure
     - partition spares
     - partition 1.3
     - top spares
     - top 1.3
   * - setup ``func`` / ``shift``
     - +0.785 / +1.942 ns
     - +0.785 / +1.942 ns
     - +0.319 / +0.209 ns
     - +0.319 / +0.197 ns
   * - hold, both modes
     - +0.057 ns
     - +0.057 ns
     - +0.073 ns
     - +0.072 ns
   * - flat timing, setup ``func`` / ``shift``, hold
     -
     -
     - +0.317 / +0.175 ns, +0.065 ns
     - +0.317 / +0.176 ns, +0.065 ns
   * - flat ``clk_core`` insertion / skew
     -
     -
     - 4.058 / 0.394 ns
     - 4.070 / 0.394 ns
   * - hold-fix share of cell area
     - 0.45%
     - 0.45%
     - 1.64%
     - 1.64%
   * - static IR drop, level and summed (``VDD``)
     - 0.40 mV
     - 0.40 mV
     - 0.49 mV, 0.89 mV
     - 0.49 mV, 0.89 mV
   * - placed cells
     - 15,205
     - 15,205
     - 23,767
     - 23,767
   * - wire length
     - 1.0703 m
     - 1.0705 m
     - 2.4016 m
     - 2.4017 m
   * - power on the workload
     - 19.84 mW
     - 19.85 mW
     - 108.18 mW
     - 108.18 mW

By group at the top (sign-off's ``power`` figures): sequential 16.28 mW,
clock 6.68 mW, combinational 3.68 mW, macro 81.54 mW; in the partition
9.98, 4.54, 2.12 and 3.21 mW, as on the spare base. The shift mode's worst
path at the top is the recovery path from ``rst_core_n`` to the row
control's registers, which holds none of the change's cells or nets. It
reads 0.012 ns less than on the spare base, because its launch follows the
clock tree, which the change's wiring slowed (next section).

Clock insertion after the change
--------------------------------

The clock tree is the same in both layouts, cell for cell and wire for
wire, yet the flat ``clk_core`` insertion rose from 4.058 to 4.070 ns.
Every one of the 14,404 ``clk_core`` sinks arrives 11.0 to 13.9 ps later
(the banks' falling-edge registers most), and so do the 86 ``clk_cfg``
registers behind the staging gate ``u_config_registers.u_staging_gate``.
The other 154 ``clk_cfg`` sinks stay within 0.1 ps.

The cause is coupling to two of the change's nets. The scratch session
holds every other net as special wiring, which carries no non-default
rule, so the router took the clock wires for plain shapes at minimum
spacing. It laid ``blanking_net_382`` and ``blanking_net_384`` on the
Metal5 track next to four clock nets, 0.22 um edge to edge, where the
clock rule ``CTS_NDR_0`` asks 0.44 um. On the spare base no wire ran that
close to the first three for more than 2 um. Figures from the DEFs and
from sign-off's extraction at the slow corner:

.. list-table::
   :header-rows: 1

   * - clock net
     - change net beside it
     - run at 0.22 um
     - coupling to it
     - total capacitance, spare base / change
   * - ``clknet_3_0_0_clk_core``
     - ``blanking_net_384``
     - 66.4 um
     - 9.15 fF
     - 111.26 / 117.36 fF
   * - ``clknet_3_0__f__00164_``
     - ``blanking_net_384``
     - 31.9 um
     - 4.49 fF
     - 55.49 / 57.92 fF
   * - ``clknet_2_0_0__00164_``
     - ``blanking_net_382``
     - 129.2 um
     - 17.77 fF
     - 34.35 / 44.61 fF
   * - ``clknet_leaf_2__00164_``
     - ``blanking_net_382``
     - 10.0 um
     - 1.39 fF
     - 20.30 / 21.23 fF

Part of each net's capacitance to ground becomes coupling, so the total
rises by less than the coupling, and timing takes the coupling as load. No
other clock net of the top changed by more than 0.4 fF, and none of the
partition's by more than 0.03 fF. ``blanking_net_382`` also runs 23.3 um
beside ``clknet_15_0__f_clk_core`` at 0.64 um, one free track, and adds
only 0.37 fF there (0.016 fF/um against 0.138 fF/um at 0.22 um).

``clknet_3_0_0_clk_core`` joins the root's fourth and fifth stages
(``clkbuf_3_0_0_clk_core`` to ``clkbuf_4_0_0_clk_core``), and the root
does not branch before its seventh stage, so every ``clk_core`` sink lies
behind it. Flat timing at the slow corner, late arrivals:

.. list-table::
   :header-rows: 1

   * - stage of the root
     - spare base
     - change
   * - load of ``clkbuf_3_0_0_clk_core``
     - 123.3 fF
     - 129.4 fF
   * - its delay
     - 0.1843 ns
     - 0.1896 ns
   * - wire to ``clkbuf_4_0_0_clk_core``, slew at its input
     - 0.0420 ns, 0.190 ns
     - 0.0432 ns, 0.198 ns
   * - delay of ``clkbuf_4_0_0``, ``clkbuf_5_0_0``, ``clkbuf_6_0_0``
     - 0.2389, 0.2248, 0.2329 ns
     - 0.2429, 0.2258, 0.2331 ns
   * - arrival at ``clkbuf_6_0_0_clk_core/X``
     - 1.6018 ns
     - 1.6134 ns
   * - latest sink, ``u_fill_distributor.g_queue[2].u_queue.entries[84]``
     - 4.0584 ns
     - 4.0701 ns

In the gated ``clk_cfg`` branch ``clkbuf_2_0_0__00164_`` and
``clkbuf_3_1__f__00164_`` add 5.3 and 4.3 ps and the wire between them
1.1 ps. The latest ``clk_cfg`` sink lies in another branch, and the
earliest and latest sinks of both clocks moved alike, so the skew stays
0.394 ns.

The shift recovery path moves with the root. Sign-off's port budgets refer
the input delay of ``rst_core_n`` to a ``clk_core`` register near the
tree's mean arrival, while the reset's ``set_max_delay 8.0
-ignore_clock_latency`` fixes the required time. The reference register
sat at 3.9989 ns on the spare base and at 4.0106 ns after the change (both
behind ``clkbuf_leaf_373_clk_core``), and every data stage from
``rst_core_n`` to ``u_row_control.cordic_target[1]`` kept its delay to
0.1 ps. The slack falls by the same 11.7 ps, from +0.2089 to +0.1972 ns.
Flat timing shows it on the partition's recovery path to
``u_segment_3/bank_advance[2]`` (+0.191 to +0.179 ns). The flat ``shift``
figure of +0.175 and +0.176 ns is another path, from ``scan_in[14]`` into
bank 3 of ``u_segment_3``, whose input delay and capture both moved.

The next metal-only change must keep its nets at least the clock rule's
spacing from every clock wire, one free track on each side: 0.56 um on
Metal2 and Metal4 and 0.44 um on Metal3 and Metal5. The scratch session
can keep it with a routing blockage over each clock net's wires, widened
by that spacing, before the change's nets are routed. The clock nets'
extracted capacitance is then compared with the base's, as above.

Own checks
----------

``make release13-own-checks`` passed on both metal layouts: spare check,
no banned cell, macros, die and pins as in release 1.1, hold-fix share,
scan shift through every chain (no flip-flop was added), no control output
unknown after reset on the RTL and the netlist of the changed copy, summed
drop (0.89 mV ``VDD``, 0.80 mV ``VSS``), flat timing and the flat clock
(insertion 4.070 ns, skew 0.394 ns), and the masks above.

Not checked
-----------

* Sign-off's DRC of both tops runs the kit's main rules; the extra rules and
  the stricter antenna deck ran by themselves and passed (the record *The
  tops of releases 1.2 and 1.3 under the kit's full rules*). The kit's own
  DRC script ran over this top's flat GDS and found only the SRAM's
  off-grid pins (the record *The release 1.3 top under the kit's DRC
  script*). It was not run over the spare base's top.
