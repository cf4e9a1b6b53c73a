Kit-update ECO of both levels
=============================

The kit's late update bans every delay cell and every buffer and inverter of
drive 1, and raises the wire capacitance of every routing layer by 10% with
the resistance unchanged. We absorbed it by an ECO on the routed databases
of both levels, the partition first and then the top on the partition's ECO
views, with the frozen RTL and flow untouched (no patch in ``eco/``). The
figures below come from the ECO stages and the two whole ECO sign-off runs
on the clean build of the record *One make signoff from a clean checkout*,
at commit 4b6ca84.

The updated kit
---------------

``scripts/kit_update.py`` writes the updated views into
``build/kit_update`` at build time. It finds the banned set by function,
drive and delay in the kit's Liberty:

.. list-table::
   :header-rows: 1

   * - banned cell
     - found as
     - swapped for
   * - ``sg13g2_buf_1``
     - buffer of drive 1
     - ``sg13g2_buf_2``
   * - ``sg13g2_inv_1``
     - inverter of drive 1
     - ``sg13g2_inv_2``
   * - ``sg13g2_dlygate4sd1_1``
     - buffer 2.26 to 2.56 times as slow as ``sg13g2_buf_1``
     - ``sg13g2_buf_2``
   * - ``sg13g2_dlygate4sd2_1``
     - buffer 3.37 to 3.61 times as slow
     - ``sg13g2_buf_2``
   * - ``sg13g2_dlygate4sd3_1``
     - buffer 6.65 to 7.63 times as slow
     - ``sg13g2_buf_2``

It also writes the three corners' Liberty with those cells marked
``dont_use``, the extraction rules with every coupling and fringe
capacitance times 1.10 (resistance tables untouched), and the flow's layer
values (``setRC.tcl``, with TopMetal1 and TopMetal2 added from the
technology LEF) times 1.10. Extracting the same routed partition and top
with the kit's rules and with the updated ones gave 1.0999 to 1.1000 times
the capacitance on every net and the same resistors.

Sign-off takes the kit's single rule set with every capacitance times 1.12
at its slow corner and 0.88 at its fast one (the ``*C_UNIT`` of its
extractions), but takes rules that a configuration gives as they are. A
first partition run with the 1.10 rules at all three corners read the same
wire capacitance (167.9 pF) at each, so the slow corner was less pessimistic
than the original's 168.4 pF. The script now writes a set for each corner
(1.232, 1.10 and 0.968 times the kit's), which the ECO configurations and
the partition's ECO views use.

The ECO stage
-------------

``flow/LEVEL/eco.tcl`` reads the frozen ``final.odb`` with the updated kit,
removes the fill, swaps each banned instance for its replacement, removes
buffers left without a load, repairs slew, capacitance, setup and hold on
the updated extraction with the banned cells barred, legalizes only the
changed cells, destroys the wires of every net whose pins changed or moved,
routes them again incrementally, and fills, checks and writes the database,
DEF, netlist and GDS. The partition's ECO views are written one corner a
session. Each level took under two minutes.

.. list-table::
   :header-rows: 1

   * - change
     - partition
     - top
   * - banned instances swapped
     - 1,886 (949 ``sg13g2_buf_1``, 937 ``sg13g2_inv_1``)
     - 0
   * - buffers without a load removed
     - 0
     - 1 (``rebuffer3``, left by the route stage's repair)
   * - cells added (hold buffers)
     - 39
     - 429
   * - cells resized by repair
     - 0
     - 5
   * - cells moved other than swapped ones
     - 0
     - 0
   * - changed beyond the swaps (own check, limit 5%)
     - 39, 0.27%
     - 435, 1.95%
   * - nets routed again (sign-off's ``nets_rerouted``)
     - 2,924
     - 804
   * - router violations after the first pass, final
     - 1,212, 0
     - 196, 0
   * - banned instances left (own check)
     - 0
     - 0

Sign-off counts 1,037 moved cells in the partition: the swapped cells that
legalization shifted, each one site wider than before. The top's hold
buffers serve the 0.25 ns early arrival of the ``clk_core`` inputs that flat
timing needs (the record *Top level through routing and its first sign-off
runs*). Without them the inputs
``fill_*`` missed that bound by up to 0.071 ns, and flat hold after the ECO is
+0.065 ns with them. With the delay cells banned, the 62 endpoints took
about seven drive-2 buffers each.

Before and after
----------------

Original figures from the record *One make signoff from a clean checkout*,
ECO figures from the
whole runs of ``signoff/segment_correlator_eco.toml`` and
``signoff/scan_correlator_eco.toml`` (both SIGNOFF PASS, 30 and 31 checks)
and from ``make eco-own-checks``.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - partition ECO
     - top
     - top ECO
   * - setup slack, slow, mode ``func``
     - +0.829 ns
     - +0.785 ns
     - +0.941 ns
     - +0.895 ns
   * - setup slack, slow, mode ``shift``
     - +1.842 ns
     - +1.945 ns
     - +0.561 ns
     - +0.238 ns
   * - hold slack, fast
     - +0.065 ns
     - +0.057 ns
     - +0.090 ns
     - +0.067 ns
   * - hold-fix cells (own check)
     - 112, 0.34%
     - 151, 0.46%
     - 314, 0.73%
     - 743, 1.69%
   * - static IR drop
     - 0.38 mV
     - 0.41 mV
     - 0.48 mV
     - 0.49 mV
   * - summed IR drop, VDD and VSS (own check)
     -
     -
     - 0.85 mV, 0.76 mV
     - 0.90 mV, 0.80 mV
   * - clock latency and skew at the level's registers, slow
     - 1.684 ns, 0.191 ns
     - 1.735 ns, 0.199 ns
     - 3.579 ns, 0.127 ns
     - 3.746 ns, 0.138 ns
   * - flat ``clk_core`` insertion and skew (own check)
     -
     -
     - 3.830 ns, 0.364 ns
     - 4.035 ns, 0.391 ns
   * - flat timing, worst setup and hold (own check)
     -
     -
     - +0.337 ns, +0.041 ns
     - +0.170 ns, +0.065 ns
   * - wire capacitance at typical
     - 150.4 pF
     - 167.9 pF
     - 369.8 pF
     - 408.1 pF
   * - power at the workload
     - 19.38 mW
     - 19.84 mW
     - 105.39 mW
     - 107.91 mW
   * - placed cells
     - 14,626
     - 14,665
     - 22,317
     - 22,745

The top's worst shift-mode path is the reset tree from ``rst_core_n`` to
``u_row_control``, held to 8 ns from the mean clock arrival, which crosses
the spine and lost 0.32 ns to the heavier wires. The partition's wire
capacitance rose 11.7% at typical, 10% from the rules and the rest from
0.5% more wire and 3.8% more vias around the swapped cells.

Checks seen to fail
-------------------

Each of the ECO's own checks was run once on an edited copy of a layout, and
the kit-update script on a damaged copy of the kit's views:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the frozen partition, as the ECO's layout
     - ``FAIL: 1886 instances of banned masters``
   * - a top with one ``sg13g2_buf_1``
     - ``FAIL: sg13g2_buf_1 remains at _13640_``
   * - all swaps made, 750 more cells moved, 10 resized, one added and one removed
     - ``FAIL: 762 cells changed beyond 1886 swaps, 5.21% of the start's 14626 standard cells (at most 5%)``
   * - a bank moved by 1.2 um, a pin moved by 5.76 um
     - ``FAIL: macro g_bank[1].u_bank.u_macro ... moved``, ``FAIL: pin cell_ready ... is now at (470.88 1557) N``
   * - extraction rules without TopMetal1's tables
     - ``ERROR: ... no capacitance or resistance table for TopMetal1 (Metal 6)``, and the earlier output kept
   * - ``setRC.tcl`` without Metal3, a missing fast corner, a cut Liberty
     - ``does not set Metal3``, ``has no Liberty for fast_1p32V_m40C``, ``ends inside a statement``

Sign-off of the ECO
-------------------

Both ECO configurations include the same locked limits, time the layout
with the updated Liberty and rules at each corner, hold the start to its
logic, pins, pin order and outline through ``[frozen]``, and carry their own
goals (cells added or removed at most 5% of the placed cells)::

    PASS  frozen       4 of 4 items passed, 141 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS segment_correlator_eco: 30 passed; not applicable: rebuilt, levels, faults, record

    PASS  frozen       4 of 4 items passed, 236 s
    PASS  drc          3 of 3 items passed, 1042 s
    PASS  lvs          11 of 11 items passed, 1068 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS scan_correlator_eco: 31 passed; not applicable: rebuilt, faults, record

These two runs were made with ``--record`` and wrote the ECO rows of
``runs/signoff.csv``. The release run (the record *Release 1.0*) compares
against them.
