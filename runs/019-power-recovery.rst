Power recovery of release 1.4
=============================

Release 1.4 lays both levels out again from the low-power copy of the RTL
(release 1.3's function with ``eco/low_power/`` applied), on the updated
kit at 115 MHz, in release 1.1's outlines, macro sites and pins, with a
clock tree built for power and release 1.3's spare stage after routing. The
figures come from the working build at commit e5aaac5: the whole sign-off
runs of ``segment_correlator_lp`` and ``scan_correlator_lp`` (the first
with ``--record``), ``make lp-own-checks``, ``scripts/power_breakdown.py``
on both sign-off folders and on those of release 1.3's spare bases, and
``make paths-LEVEL_lp``. The release run repeats them (the run record
*Release 1.4*).

Where the power went
--------------------

Sign-off's per-instance power of the release 1.3 spare bases, broken down
by ``scripts/power_breakdown.py`` (typical corner, the benches' workload
run, 115 MHz). A register is gated when a clock gate lies on its clock
path, and the gated share of clock edges is the share of its clock's edges
that the registers' clock pins did not see on the workload.

.. list-table:: Partition, release 1.3 and release 1.4 (mW)
   :header-rows: 1

   * - group
     - 1.3
     - 1.4
   * - registers
     - 9.983
     - 8.125
   * - clock tree and gates
     - 4.539 (605 buffers, 41 gates)
     - 3.015 (670 buffers, 66 gates)
   * - logic
     - 2.115
     - 2.087
   * - SRAMs
     - 3.207
     - 2.424
   * - total
     - 19.844
     - 15.651

.. list-table:: Partition by unit (mW, registers, gated, gated share of edges)
   :header-rows: 1

   * - unit
     - 1.3
     - 1.4
   * - banks with their SRAMs (``g_bank``)
     - 5.975, 560, 256, 39.1%
     - 3.879, 560, 548, 84.6%
   * - CORDIC (``u_cordic``)
     - 5.347, 1,153, 1,138, 22.6%
     - 4.852, 1,172, 1,149, 33.3%
   * - scheduler
     - 1.129, 230, 168, 27.8%
     - 1.088, 230, 204, 31.4%
   * - other units
     - 3.009, 862, 818
     - 2.953, 862, 818
   * - clock tree
     - 4.385
     - 2.800
   * - all registers
     - 2,805, 2,380 gated, 41.3%
     - 2,824, 2,719 gated, 54.9%

.. list-table:: Top's own cells, release 1.3 and release 1.4 (mW)
   :header-rows: 1

   * - group
     - 1.3
     - 1.4
   * - registers
     - 16.283
     - 9.905
   * - clock tree and gates
     - 6.676 (635 buffers, 5 gates)
     - 3.874 (810 buffers, 58 gates)
   * - logic
     - 3.684
     - 3.738
   * - two-port SRAM
     - 2.159
     - 2.158
   * - own cells
     - 28.802
     - 19.675
   * - block, with four partitions
     - 108.177
     - 82.277

.. list-table:: Top by unit (mW, registers, gated, gated share of edges)
   :header-rows: 1

   * - unit
     - 1.3
     - 1.4
   * - fill distributor
     - 8.686, 1,135, 0, 0%
     - 5.027, 1,151, 780, 62.9%
   * - output merge
     - 4.741, 912, 0, 0%
     - 3.309, 912, 544, 56.4%
   * - row control
     - 0.786, 269, 90, 33.4%
     - 0.149, 269, 238, 88.3%
   * - row records
     - 0.772, 187, 0, 0%
     - 0.069, 187, 172, 91.9%
   * - configuration registers
     - 0.196, 238, 160, 67.2%
     - 0.098, 238, 200, 83.9%
   * - clock tree
     - 6.669
     - 3.748
   * - all registers
     - 3,630, 318 gated, 6.9%
     - 3,646, 2,002 gated, 52.5%

The serializers, detector crossing, sine and cosine table and window ring
(about 3.5 mW, 725 registers) are clocked every cycle in both releases.

The SRAMs of the partition draw 0.78 mW less although they are accessed as
often: the kit's SRAM model charges its address and data pins, which now
change only at an access.

Levers measured at placement
----------------------------

The clock tree was judged first on the partition, with release 1.3's RTL in
the low-power flow, at the clock-tree stage on placement estimates
(``flow/lib/stage_power.tcl``, ``make power-LEVEL_lp``: typical corner, workload activity from the
release 1.3 sign-off run where pin names match). Every variant started from
the same placed database.

.. list-table::
   :header-rows: 1

   * - tree
     - clock group
     - total
     - buffers
     - largest slew at a register, slow corner
   * - as released (aim 92.5 ps at the slow corner)
     - 5.47 mW
     - 17.73 mW
     - 567
     - 112 ps
   * - aim 165 ps
     - 3.75 mW
     - 15.89 mW
     - 624
     - 167 ps
   * - aim 165 ps, gates at their registers' median
     - 3.82 mW
     - 15.98 mW
     - 629
     - 153 ps
   * - aim 200 ps
     - 3.61 mW
     - 15.77 mW
     - 606
     - 176 ps

The slower edge is the lever. The tree builder then sizes its leaves down,
and the clock group falls by 1.7 mW at placement. The aim of 165 ps at the
slow corner, at which the tree is built, was taken for about 120 ps at the
typical corner from release 1.3's ratio of the two. The routed layouts read
99.6 ps (partition) and 102.4 ps (top) at the typical corner, so the ratio
is nearer 0.6, and an aim of 200 ps would have come nearer the plan's
120 ps and saved about 0.14 mW more a partition. It was not taken in this
release: both goals are met with room, and the flat skew below has 8 ps
left, which a slower tree would change. Moving each gate to its registers' median cost 0.07 mW
here, within the estimate's spread, and gave 0.13 ns more setup slack at
the stage. It was kept, so that each gated group hangs under its own gate.

Routed and signed off with release 1.3's RTL, the tree alone took the
partition from 19.84 to 18.83 mW (clock group 4.54 to 3.66 mW). The RTL
patch then took it to 15.61 mW, and the final patch (the scheduler's fill
ring back on the ungated clock, below) to 15.65 mW. That is within the
plan's estimate of 15.9 to 16.6 mW, lower because the bank inputs also cut
the SRAMs' pin power. The scheduler's fill data was already gated in release
1.3, so its 0.2 mW from the plan's estimate was not there to take, and the
tag addresses were gated instead.

Closure
-------

Three faults were found on the way and fixed in the next run.

* **Hold from clk_core into clk_cfg at the top.** The first top with the
  patch missed hold by 0.526 ns in the flow's report (``copied_scan`` and
  ``copy_done`` of the configuration registers, launched by ``clk_core``).
  The delay chain in front of the ``clk_cfg`` tree is balanced against
  ``clk_core`` at the fast corner on placement estimates. With the slower
  leaves those estimates read ``clk_core`` 0.49 ns later than extraction
  does, and the chain only 0.25 ns, so ``clk_cfg`` came 0.25 ns late at the
  fast corner and 0.8 ns late at the slow one. The chain now aims 0.25 ns
  ahead (``clock_balance_offset``), and took 23 buffers instead of 29.
* **Hold from the partitions into the top's gated entries.** The next top
  passed everything but hold, 23 endpoints at the fast corner, worst
  -0.034 ns, all from ``u_segment_N/state_detect`` into the output merge's
  gated buffer entries, whose clocks come later behind their gates. The
  top's routed base now goes through the kit-update ECO's script once
  (``make hold-scan_correlator_lp``), which repairs on the layout's own
  extraction with 0.04 ns of margin and reroutes what it changed: 652 cells
  changed, 902 nets routed again. Sign-off then read +0.084 ns.
* **The scheduler's fill ring.** The patch first moved the fill position
  and slot, which have an asynchronous reset, onto the fill gate. The top's
  gate-level simulation from random initial values then failed every run on
  the new check: with the partition's synchronized reset low from the first
  instant and the gate closed, a two-state simulator never applies the
  reset. The 12 registers went back onto the ungated clock, as in release
  1.3. The top's gated registers with an asynchronous reset (the row count
  and the row setup registers) passed the same runs and are unchanged.

Worst paths by class
--------------------

Slack at the slow corner in ``func``, at placement and on the routed base
(``make paths-LEVEL_lp LP_PATH_STAGE=place`` and ``final``)::

    partition                           place   final
    bank read                           0.781   1.040
    bank inputs                         1.852   1.814
    x/y generator and pre-rotation      0.927   1.070
    CORDIC stages                       1.002   0.954
    scheduler                           1.364   0.950
    update unit                        -0.264   1.088
    input ports                         1.025   0.950
    output ports                        1.779   1.693

    top                                 place   final
    two-port read                       0.727   0.958
    clk_cfg to clk_core                 1.959   1.924
    row control and parameters          1.180   1.505
    fill distributor                    1.485   1.880
    output merge                        1.026   0.974
    into the partitions                 3.519   2.408
    out of the partitions              -0.428   1.650
    memory inputs                       1.565   1.212

The bank input class holds the new gates' falling-edge check, with 1.8 ns
to spare. The CORDIC ring's read multiplexer is not among the worst
CORDIC paths. The placement misses are those of the released flow before
repair.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.3
     - partition 1.4
     - top 1.3
     - top 1.4
   * - power on the workload
     - 19.84 mW
     - 15.65 mW
     - 108.18 mW (own 28.80)
     - 82.28 mW (own 19.68)
   * - setup slack, slow corner, ``func`` / ``shift``
     - +0.785 / +1.942 ns
     - +0.943 / +1.938 ns
     - +0.319 / +0.209 ns
     - +0.839 / +1.179 ns
   * - hold slack, fast corner, both modes
     - +0.057 ns
     - +0.033 ns
     - +0.073 ns
     - +0.084 ns
   * - flat timing, worst setup / hold
     -
     -
     - +0.175 / +0.065 ns
     - +0.925 / +0.041 ns
   * - flat ``clk_core`` insertion, skew over both clocks
     -
     -
     - 4.058 ns, 0.394 ns
     - 4.099 ns, 0.792 ns
   * - clock slew at the typical corner
     - 74 ps
     - 100 ps
     - 64 ps
     - 102 ps
   * - hold-fix cells
     - 0.45%
     - 0.49%
     - 1.64%
     - 4.19%
   * - static drop, summed VDD / VSS
     - 0.40 mV
     - 0.36 mV
     - 0.89 / 0.80 mV
     - 0.87 / 0.88 mV
   * - cells synthesized, then placed
     - 11,112, 15,205
     - 11,238, 15,339
     - 17,380, 23,767
     - 13,881, 21,351
   * - standard-cell area
     - 305,226 um2
     - 305,628 um2
     - 426,624 um2
     - 406,311 um2
   * - leakage
     - 5.46 uW
     - 5.41 uW
     - 5.89 uW
     - 5.72 uW
   * - spare clusters, farthest register
     - 27, 129.7 um
     - 26, 129.5 um
     - 35, 131.8 um
     - 38, 129.8 um

Both configurations give SIGNOFF PASS in both modes at both corners, with
the power goals met (17.0 and 92.0 mW). Every own check passed: banned
cells, outline, macros and pins against release 1.1, hold-fix share, summed
drop, scan shift through every chain, the four-state reset simulation of
RTL and netlist, flat timing and flat clock, the spare clusters, and the
lockstep comparison of the release 1.3 and 1.4 RTL at every port of both
levels in all 24 bench runs.

What failed or went unchecked
-----------------------------

* The flat skew over ``clk_core`` and ``clk_cfg`` is 0.792 ns against the
  limit of 0.8 ns, twice release 1.3's. The earliest sinks are the
  partitions' bank input registers behind their new gates on the inverted
  clock (3.308 ns), the latest the top's gated output buffer entries
  (4.099 ns). It passes by 8 ps, and the layouts rebuild exactly, but the
  next change to either tree has no room here.
* The top's hold-fix share rose from 1.64% to 4.19%, mostly from the hold
  ECO. It is under the 10% limit.
* The gate moves were measured only at placement, where their effect lies
  within the estimate's spread.
* The levers of the RTL patch were not measured one by one at placement,
  because placement's power cannot see a gated clock's lower activity (the
  timer gives every clock pin the full clock rate). They were measured
  together on the routed and signed-off partition, and unit by unit above.
* A gated register with an asynchronous reset depends on a reset edge in
  a two-state simulation from random values, as the fill ring showed. The
  top keeps 63 such registers (the row count and the row setup registers).
  Their gates do not open on reset, so such a simulation may leave them at
  their random value until their first load. The four-state reset
  simulation and every gate-level run passed.
* ``cells_added``, ``cells_removed`` and the other change counts of
  sign-off compare with release 1.1's DEF, since ``[frozen]`` holds only
  the pins, pin order and outline of a new implementation. They are not
  goals.
