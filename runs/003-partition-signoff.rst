Partition through routing and first sign-off
============================================

The partition ``segment_correlator`` was taken from its placed database
through the clock tree, routing, fill and GDS, and its views for the top
were written. Sign-off then ran whole in both modes and at the three
corners. The layout of the second and third runs comes from the RTL of
commit 08f60bd (per-bank advance copies, the state buffer's head
register reset), synthesized at the slow corner.

Stages
------

Each stage was timed at the slow corner for setup and at both corners for
hold, with 5% derates. Placement uses ideal clocks, the clock-tree stage
placement estimates, and the later stages extracted wires. Area includes
the four banks (600,410 um2).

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
     - +0.687
     - 0
     -
     - 13
     -
     - 879,301
     - 11
   * - cts
     - +0.492
     - 0
     - +0.051
     -
     -
     - 893,589
     - 9
   * - route
     - +0.849
     - 0
     - +0.048
     - 0
     - 0
     - 895,344
     - 17
   * - final, with the GDS
     - +0.849
     - 0
     - +0.048
     -
     - 0
     - 895,344
     - 12
   * - views, three corners
     -
     -
     -
     -
     -
     -
     - 9

The placement overflow is read with the routing adjustments and is left to
global routing, which ends with none. A whole sign-off run took about
24 minutes on four cores.

Port buffers
------------

The first run failed its electrical check::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 45 ports meet logic with no buffer or pad between:
            cell_first, cell_ready, cell_valid, fill_data[10], fill_data[28] and 40 more

Placement buffers only the ports whose nets it repairs. The clock-tree stage
now starts by putting a ``sg13g2_buf_2`` on every switching port (211
inputs and 26 outputs). The input buffers also delay the paths from the
inputs, whose minimum input delay is 0 and which need most of the hold
repair. On the first netlist the tree stage then inserted 205 hold buffers
instead of 354.

Scan in the equivalence checks
------------------------------

The equivalence with the synthesized netlist and the check against the RTL
both failed on the scan outputs and on nearly every register::

    FAIL  equiv        4 of 6 items passed
            fail outputs: 4 of 26 outputs differ from the synthesised netlist: scan_out[0] ...
            fail registers: 2797 of 2807 registers' next states differ from the synthesised netlist

The chains are stitched after placement, so neither reference has them.
They are now listed under ``[[inserted]]`` in
``signoff/segment_correlator.toml``, which compares the netlists with
``scan_en`` at 0 and leaves the scan outputs out. In the first run the rtl
check also found 58 RTL registers without a partner, because the RTL had
moved on while the layout was built from an older netlist. The layout was
then rebuilt from synthesis of the committed RTL.

Hold on global routes
---------------------

With the new netlist, hold repair on the global routes inserted 448
buffers for 59 endpoints, the worst of them scan paths between the read
capture flops in the channel between banks 2 and 3. The global routes of
the clock trunks into the channels time far slower than the routed trunks.
On the worst path at the fast corner:

.. list-table::
   :header-rows: 1

   * - wires
     - capture clock at the flop (ns)
     - hold slack (ns)
   * - global routes
     - 1.227
     - -0.247
   * - detailed routes, extracted
     - 0.789
     - +0.132

The route stage now repairs only slew, capacitance and setup on the global
routes. Hold is repaired once, after the clock tree, with a margin of
0.05 ns on placement estimates. The whole layout has 112 hold buffers
(0.8% of the cells and 0.3% of their area), against 676 in the first
run. The worst hold slack after routing was 0.048 ns by the flow's own
extraction and 0.065 ns at sign-off.

The same netlist first left 4 overflowing gcell edges in the channel between
banks 2 and 3. Metal2 to Metal5 now keep 0.45, 0.2, 0.1 and 0.1 of their
capacity back, and global routing ends with no overflow.

Feed points
-----------

The first run fed each supply net over its whole TopMetal1 stripes. The
configuration now gives sign-off the 520 VDD and 546 VSS points where the
top's TopMetal2 straps cross the stripes. The drop stays at 0.03%.

Results
-------

Runs 2 and 3 read the same layout. Run 3 added ``--record``, which wrote
the partition's row of ``runs/signoff.csv``, and it passed::

    SIGNOFF PASS segment_correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - runs 2 and 3
   * - verdict
     - fail: electrical, equiv, rtl, record
     - run 2 fail: record, run 3 pass
   * - setup slack, slow corner (ns)
     - 0.775
     - 0.829
   * - hold slack, fast corner (ns)
     - 0.042
     - 0.065
   * - placed cells, fill aside
     - 14,911
     - 14,626
   * - hold buffers
     - 676
     - 112
   * - clock latency, slow corner (ns)
     - 2.018
     - 1.684
   * - clock skew (ns)
     - 0.127
     - 0.191
   * - clock slew at registers, typical corner (ps)
     - 67
     - 70
   * - power (mW)
     - 18.95
     - 19.38
   * - IR drop (mV)
     - 0.36, stripes fed whole
     - 0.38, fed at the crossings
   * - DRC, LVS, antennas, router markers
     - clean
     - clean

The GDS was then streamed again without timestamps, so that the same
layout gives the same file, and a fourth run passed drc, lvs and routing on
it.

Shift mode has 1.84 ns of setup slack at the slow corner, on the paths from
``scan_in`` to the falling-edge flops that lead the chains, and the same hold
slack as ``func``. On the final layout the project's own checks also pass:
the hold-fix buffers take 0.34% of the standard-cell area (at most 10%), and
the four chains of 701 and 702 flops shift a pattern through in simulation.

Not checked
-----------

* The deck's density rules, which sign-off leaves out, and the inside of
  the banks, which DRC and LVS take as black boxes.
* Crossings in shift mode, which sign-off does not search.
* The top with these views. Its flat timing through the partition and the
  partition's power at the top's workload are not yet run.
* Glitch power, since the activity comes from a run without cell delays.
