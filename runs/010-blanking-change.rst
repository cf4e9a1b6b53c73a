Detection blanking sector by functional ECO
===========================================

Release 1.1 adds a sector of azimuth in which the top reports no detection
(the interface specification, section Detection blanking sector). We made
it as a functional ECO on the top's kit-update ECO database, with the
frozen RTL, benches, model and flow untouched: the RTL, model, case and
bench changes are the patch set in ``eco/sector_blanking/``, which ``make``
applies to a copy under ``build/``, and the layout change is the scripted
stage ``flow/scan_correlator/blanking.tcl``. The partition is unchanged.
The figures come from the stage and the whole sign-off run of
``scan_correlator_blanking`` in the working build at commit 2c8793f, whose
layout the release run of the record *Release 1.1* rebuilt byte for byte
from a clean checkout, with the same figures.

The patch
---------

The copy's top synthesizes to 17,380 cells and 3,630 registers, against
17,045 and 3,606 in release 1.0. The 24 new registers are the 23 bits of
``BLANK_SECTOR`` on ``clk_cfg`` and the row flag on ``clk_core``. The script
``flow/scan_correlator/blanking_patch.py`` works out the patch against the
kit-update ECO's netlist, and the stage applies it.

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - how it is built
   * - new registers (scan flops)
     - 24
     - named as in the new netlist, so that equivalence pairs them
   * - compare and row decision
     - 124
     - the row flag's fan-in cone copied from the new netlist, cut at nets
       the database already has: registers and macros by instance and pin,
       ports, reset nets through a register that shares them, and the
       output buffer's azimuth inputs (found in both netlists as the net
       that both buffer entries of a bit read). Buffers of synthesis are
       left out.
   * - write select of ``BLANK_SECTOR``
     - 55
     - by hand: one decode of 0x34 on the write address, one select per
       byte strobe, and a mux and reset gate at each register's D input
   * - read-back and ``ID``
     - 33
     - by hand: one decode of 0x34 (and one of 0x00) on the read address,
       ANDed with the read handshake and ORed into the D input of each
       ``cfg_rdata`` register that the new register drives (bits 0 to 10,
       16 to 26 and 31), and ``ID`` bits 0 and 1 changed
   * - detect mask
     - 4
     - by hand: one gate on each of the output buffer's four detect inputs,
       driven by the row flag's next state, which is the compare in the
       cycle of beat 0 and the held flag after it
   * - tie cells and port buffers
     - 7
     - three tie cells for the new registers' unused reset pins, eight
       loads each at most, and buffers for ``cfg_wdata[24]``, ``[25]``,
       ``[26]`` and ``[31]``, which nothing read before

A first version copied the write select's cones from the new netlist as
well, where synthesis shares them with the other registers' selects. It took
266 logic cells and came to 467 changed cells after repair, over the 455
that 2% of the top allows. No gate was left without a load, so the sweep
removed nothing.

Placement, clock tree and scan
------------------------------

Every start cell stays in place: the cells are locked through legalization,
repair and diode insertion. The new ``clk_cfg`` registers stand at the mean place
of the ``clk_cfg`` registers, at the west end of the spine beside the
configuration registers, and each logic cell starts at the mean place of
what it connects to, found over 30 rounds, so that the compare spreads
along the 2 mm between the registers and the output merge under the
``conv_`` ports. Legalization moves only the new cells.

.. list-table::
   :header-rows: 1

   * - clock
     - new leaves
     - parent net
     - arrival at the new registers, fast / slow
     - clock's mean, fast / slow
   * - ``clk_cfg``
     - 3 ``sg13g2_buf_8``, 8, 8 and 7 registers
     - ``clknet_4_1__f_clk_cfg``, 97 um away
     - 1.630 / 3.774 ns
     - 1.530 / 3.541 ns
   * - ``clk_core``
     - 1 ``sg13g2_buf_4``, the row flag
     - ``clknet_15_50__f_clk_core``, 26 um away
     - 1.593 / 3.574 ns
     - 1.507 / 3.392 ns

The new registers come late, so no delay buffer was needed, and they stay
within 0.23 ns of their clock's mean at every corner, inside the 0.3 ns that
sign-off's ``clocks`` check allows at port registers. A version of the
stage that moved late leaves up the tree while the level above had room put
the ``clk_cfg`` leaves two levels up, on ``clknet_2_0_0_clk_cfg``, and
brought the new registers' mean within 0.02 ns of the clock's. But their
load slowed the existing ``clk_cfg`` registers below that net: their flat
latency spread from 3.83 to 3.89 ns before to 3.66 to 4.08 ns, the flat skew
rose to 0.422 ns, and hold at the fast corner fell to +0.037 ns in sign-off.
That version was dropped. A first try hung
the row flag on the nearest ``clk_core`` leaf with room, which gave that
leaf 8 loads and a clock slew of 170 ps at typical (8 pins over the 150 ps
limit in sign-off's ``clocks``), hence the leaf of its own.

The 23 ``clk_cfg`` registers join the ``clk_cfg`` chain on port 16 (217 to
240 flops) and the row flag a ``clk_core`` chain on port 22 (528 to 529),
each ahead of the chain register nearest to them. The first try put the
row flag ahead of a register on another leaf and missed hold on that shift
path by 0.78 ns, which took 38 hold buffers, so a register of the same leaf
is preferred.

Repair and routing
------------------

Before repair the worst setup slack was -5.302 ns on the unbuffered 2 mm
nets, and two nets broke the fanout limit. Repair, with the start cells
untouched and a setup margin of 0.05 ns so that only the new paths qualify,
added 19 buffers for slew and fanout and 79 for setup and removed 27 of its
own. Hold needed no buffer. A shift-mode repair pass was left out: each
pass resized all that it might touch, and with it the count came to 458.
Routing was incremental on the 434 nets whose pins changed (607 as sign-off
counts them), with 0 router violations and 0 antenna violations.

.. list-table::
   :header-rows: 1

   * - change from the kit-update ECO database
     - cells
   * - added
     - 322 (24 registers, 223 logic, 4 clock, 71 repair buffers)
   * - removed, resized, moved
     - 0, 0, 0
   * - share of the top's placed cells (own check)
     - 1.42% of 22,745 (at most 2%)
   * - sign-off ``eco_changed_pct`` (of the final 23,067)
     - 1.40%
   * - from the release 1.0 database, both ECOs together
     - 757, 3.39% of 22,317 (reported, not judged)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - kit-update ECO
     - blanking change
   * - setup slack, slow, ``func`` / ``shift``
     - +0.895 / +0.238 ns
     - +0.329 / +0.211 ns
   * - hold slack, fast, both modes
     - +0.067 ns
     - +0.073 ns
   * - hold-fix cells (own check)
     - 743, 1.69% of cell area
     - 743, 1.67%
   * - static IR drop, top / summed (own check)
     - 0.49 / 0.90 mV
     - 0.49 / 0.90 mV
   * - flat ``clk_core`` insertion and skew (own check)
     - 4.035 ns, 0.391 ns
     - 4.058 ns, 0.394 ns
   * - flat timing, worst setup / hold (own check)
     - +0.170 / +0.065 ns
     - +0.172 / +0.065 ns
   * - clock latency and skew at the top's registers
     - 3.746 ns, 0.138 ns
     - 3.768 ns, 0.125 ns
   * - power on the bench workload
     - 107.9 mW
     - 108.2 mW
   * - placed cells
     - 22,745
     - 23,067

The worst functional path is now the new one: from
``u_row_records.converter_pointer[1]`` through the azimuth select, the
compare and the detect mask into ``u_output_merge.u_converter_output``'s
entry for bit 17, +0.329 ns at the slow corner. The register's own paths
from ``clk_cfg`` to the row flag have more slack.

Sign-off
--------

``signoff run signoff/scan_correlator_blanking.toml`` (excerpt in
``runs/scan_correlator_blanking_signoff.txt``)::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       22 of 22 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    figures: ... setup_slack_ns=0.21119 hold_slack_ns=0.073289 ... eco_changed_pct=1.3959 eco_nets_rerouted=607
    SIGNOFF PASS scan_correlator_blanking: 31 passed; not applicable: rebuilt, faults, record

Before that pass, three runs failed and led to the fixes above: the bench
read its new vectors from the frozen ``tests/cases/`` and failed every run
(it now reads them from the patch set's copy), ``electrical`` found the
four write-data ports without a buffer, and ``frozen`` found three start
buffers moved by one site, by repair's own legalization, before the start
cells were locked through it. The mutant draw held one mutant of the new
logic (in the compare, caught) and the known survivor #103 of the
partition's scheduler. Coverage is 99.7% of lines and 99.3% of branches.

Own checks
----------

``make -k blanking-own-checks`` passed on the changed top: no banned cell,
322 cells changed (1.42%, at most 2%; 757 and 3.39% from release 1.0),
macros, die and 432 pins unchanged, hold-fix cells 1.67% of cell area, the
summed drop 0.90 mV (VDD) and 0.80 mV (VSS), flat timing met in both modes
at both corners with 42 unannotated drivers, none with a load, flat
``clk_core`` insertion 4.058 ns and skew 0.394 ns, scan shift through all
24 chains (240 flops in chain 16), and no control output unknown after
reset in the patched RTL and the new netlist.

The checks that are new here were each seen to fail once on a bad input:
the change count on a copy of the kit-update ECO's DEF with 460 cells moved
by one site and one buffer resized (461 cells, 2.03%, FAIL), and flat
timing on a copy of the release parasitics with the net of
``cfg_araddr[0]`` taken out (one driver with a load unannotated, FAIL at
every corner and mode), and with one partition net taken out (four such
drivers, one in each copy, FAIL).

Not checked
-----------

* The configuration's DRC runs the kit's main rules, as for the other top
  configurations. On the same GDS (SHA-256 beginning c5ea739a) the extra
  rules and the stricter antenna deck ran by themselves, as in the record
  *The top's GDS under the kit's full DRC rules*: sign-off's DRC from a copy
  of the configuration without ``[decks]`` passed (``PASS drc 3 of 3 items
  passed, 3731 s``, the partitions as black boxes passed in their own
  runs), and the stricter antenna deck found no marker in any of its rules
  (22 minutes). The kit's own DRC script was not run over the flat GDS.
* The bench has no run with ``rst_det_n`` alone and the sector enabled, and
  the blanking runs measure no latency (the workload's throughput is
  1.000, as in release 1.0).
* The new registers' clock arrives 0.10 ns (fast) to 0.23 ns (slow) after
  the ``clk_cfg`` mean, inside the 0.3 ns that sign-off's ``clocks`` allows
  at port registers, which it passed.
