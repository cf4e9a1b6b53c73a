Speed grade 125 MHz
===================

Release 1.2 adds a 125 MHz grade of the block: the function of release 1.1
in the same outlines, with the same 17 SRAMs and the top's pins and pin
order of release 1.1, laid out again at an 8.0 ns ``clk_core`` on the
updated kit. We built it from the committed flow in the working build at
commit 0ebfda3, with the grade's own stages (``flow/grade.mk``) in
``build/segment_correlator_125`` and ``build/scan_correlator_125``. The
figures below come from those layouts and from the whole sign-off runs of
``segment_correlator_125`` and ``scan_correlator_125`` on them, both
SIGNOFF PASS, whose figures are recorded in ``runs/signoff.csv``. The
release run of the record *Release 1.2* rebuilt both layouts from a clean
checkout.

No RTL change was needed, so ``eco/speed_grade_125/`` does not exist.

Constraints and sources
-----------------------

Both SDCs now take the ``clk_core`` period from ``CORE_PERIOD_NS`` (a Tcl
or environment variable, 8.695 ns when unset), and the top's ``clk_cfg`` at
twice it. Port budgets and the 8.0 ns bound of the crossings and reset
inputs are the same literals at both grades, so the released configurations
read the constraints exactly as before. Every released stage ran again on
the changed scripts and gave the same final DEF and GDS, byte for byte
(``make check-release-layouts``, against ``runs/release_1.1.sha256``, which
holds the SHA-256 of those files as the release 1.1 flow built them on this
machine, written by ``sha256sum``; the blanking top's DEF and GDS begin
71ccc1a7 and c5ea739a, as in the record *Release 1.1*).

The grade's design descriptions (``build/LEVEL_125/design.json``) are
written by ``scripts/grade_design.py`` from the released ones, the top's
from the blanking copy: clocks of 8.0, 16.0 and 12.5 ns, and
``+period_ns=8.0`` on every bench run, so the workload and the power built
on it are those of 125 MHz.

Synthesis
---------

Both levels were synthesized again at 8.0 ns from the updated kit's slow
Liberty, which marks the banned cells ``dont_use``.

.. list-table::
   :header-rows: 1

   * - level
     - 115 MHz (release 1.1)
     - 125 MHz
   * - partition cells, registers
     - 11,116, 2,805
     - 10,968, 2,805
   * - partition worst slack, synthesis estimate
     - -0.669 ns at 8.695 ns
     - -0.515 ns at 8.0 ns
   * - top cells (blanking copy), registers
     - 17,385, 3,630
     - 17,366, 3,630
   * - top worst slack, synthesis estimate
     - +0.667 ns at 8.695 ns
     - -0.373 ns at 8.0 ns

The estimates carry another 5% of derate over the SDC's. The top's worst
at 8.0 ns ran from ``u_window_ring.next_row`` through about 30 gates to
``fill_count``, and the clock stage's repair closed it.

Floorplan and pins
------------------

The outlines are those of release 1.1 (partition 1043.52 x 1557.36 um, top
4369.92 x 1973.16 um), and so are the SRAM and partition sites. The
partition's core is no longer sized from its netlist but set from the
released die (``die_size``), and its utilization at placement is 56%.

Both levels take every pin from release 1.1's final DEF: the top's from the
blanking change, the partition's from its kit-update ECO. The first build of
the grade's partition let the pin placer run as in the released flow. With
the grade's netlist it shifted 171 of the 243 signal pins by 11.5 um along
the north edge, and the own check of macros and pins failed on them::

    FAIL: pin fill_data[0] at (598.56 1557) N is now at (587.04 1557) N
    FAIL: and 151 more pins

No flat path called for the move, so the pins were copied instead, and the
top's wires meet the partition where they did. The top's own check and
sign-off's ``[frozen]`` (pins, pin order and outline against the release
1.1 top) pass.

Worst paths by class
--------------------

``make paths-LEVEL_125 PATH_STAGE=...`` reports the worst setup path of
each class at the slow corner, mode ``func``: at placement on placement
estimates, with the scan flops, clock gates, OCV and uncertainty in and
ideal clocks; at the final stage on extraction with the slow corner's
rules and the built trees.

Partition:

.. list-table::
   :header-rows: 1

   * - class
     - placement (ns)
     - final (ns)
     - worst path after routing
   * - bank read into the capture registers
     - +0.652
     - +0.548
     - ``g_bank[3]`` ``A_DOUT[36]`` to ``read_data[36]``
   * - bank inputs (falling-edge launch)
     - -0.660
     - +1.359
     - ``memory_read`` to ``A_REN`` of ``g_bank[0]``
   * - x/y generator and pre-rotation
     - +0.936
     - +0.539
     - ``out_y[3]`` to ``out_x[23]``, 24 gates
   * - CORDIC stages
     - +0.890
     - +0.630
     - stage 6 to stage 7, 28 gates
   * - mapping
     - +1.596
     - +1.303
     - ``rst_core_n`` recovery
   * - scheduler
     - +1.828
     - +1.541
     - ``rst_core_n`` recovery
   * - update unit
     - +1.050
     - +0.764
     - ``out_lane`` to ``select_history``, 23 gates
   * - input ports
     - +0.748
     - +0.571
     - ``cell_valid`` to ``in_ready``
   * - output ports
     - +1.486
     - +1.577
     - a CORDIC register to ``scan_out[2]``

The capture registers stand 11.2 um from their DOUT pins on average and
16.7 um at most. At placement the bank inputs missed by 0.660 ns: the
falling-edge register of ``A_REN`` drives the macro's input with a drive-1
scan flop and a slew of over 2 ns, at which the macro's setup grows. The
clock stage's repair sized it up, and after routing the class has
+1.359 ns.

Top:

.. list-table::
   :header-rows: 1

   * - class
     - placement (ns)
     - final (ns)
     - worst path after routing
   * - two-port read into its read registers
     - +0.502
     - +0.406
     - ``B_DOUT[17]`` to ``read_data[17]``
   * - two-port inputs
     - +2.594
     - +2.478
     - ``port_b_enable`` to ``B_MEN``
   * - detector reader and serializers
     - +1.234
     - +2.009
     - ``word_index`` to ``reading``
   * - ``clk_cfg`` to ``clk_core``, and the blanking compare
     - +1.118
     - +1.152
     - ``blank_first_row[1]`` to the converter buffer, 20 gates
   * - row control and parameters
     - -0.609
     - +1.062
     - the translation scaler, 30 gates
   * - fill distributor
     - -0.005
     - +1.108
     - ``fill_valid`` to the input buffer
   * - output merge and memory inputs
     - +0.563
     - +0.531
     - ``wb_ready`` to the writeback buffer's spare entry
   * - memory outputs
     - +1.316
     - +1.146
     - the fill input buffer to ``fill_ready``
   * - converter ports
     - +1.654
     - +1.811
     - the converter buffer to ``conv_data[8]``
   * - into the partitions
     - +3.142
     - +1.856
     - ``cell_valid`` to ``u_segment_3``
   * - out of the partitions
     - -0.628
     - +1.197
     - ``u_segment_2/scan_out[1]`` to ``scan_out[9]``

Shift mode, where the reset pins reach the registers through the test-mode
bypass and are held to the 8.0 ns bound: ``rst_core_n`` +0.416 ns,
``rst_cfg_n`` +1.068 ns and ``rst_det_n`` +4.929 ns after routing. Sign-off
gives the mode +0.176 ns, the worst of the top.

At placement the worst were the window-ring path that synthesis had already
named (-0.609 ns) and the scan outputs of the east partition, whose wires
run 4 mm to the west edge (-0.628 ns). The clock stage's repair closed both.
Flat, over both levels' sign-off netlists and extractions (the own check's
``boundary.rpt``), the worst paths through the partitions' ports in mode
``func`` have +1.841 ns into them (``cell_valid`` from the east serializer)
and +1.025 ns out of them (a partition's scan output to the top's
``scan_out`` port) at the slow corner, and hold of +0.293 ns and +0.083 ns
at the fast corner. In shift mode the worst flat path of the block, +0.239
ns, runs from ``scan_in[12]`` into the east partition's first chain flop. So
the split of the period at the partition's ports needs no change.

What each step fixed
--------------------

* **Two-port read registers.** In the first build of the top, timing-driven
  placement left the 32 read registers of the detector buffer 70 um from
  their data pins on average and up to 190 um, because their outputs feed
  the serializers further east. The read had +0.281 ns at placement and
  +0.320 ns after routing, where the plan leaves about 0.5 ns after DOUT. The grade's top
  placement now stands each in the first row below its data pin and holds
  it there (``read_register_pattern`` in ``scan_correlator/grade_125.tcl``).
  The registers are 18.8 um from their pins on average and 22.8 um at most,
  and the class has +0.502 ns at placement and +0.406 ns after routing.
* **Pins.** Copied from release 1.1, as above.
* Nothing else was changed for the grade. Margins, layer adjustments, the
  clock-tree settings and the repair steps are the released ones.

The blanking compare is not under the ``conv_`` ports. Its registers stand
with the configuration registers at the west end, its gates between them
and the row flag (median x of 960 um), and the row flag at x = 1,609 um,
while the converter buffer lies under and east of the ``conv_`` pins
(x = 2,187 to 3,170 um, the pins at 2,237 to 2,284 um). The placer put the
compare beside its 23 register inputs, so one wire, not 23, crosses to the
output merge, and the class has +1.152 ns. We left it there.

Sign-off
--------

Both runs passed whole, each in both modes at the three corners::

    SIGNOFF PASS segment_correlator_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS scan_correlator_125: 31 passed; not applicable: rebuilt, faults, record

``record`` was N/A because these runs wrote the grade's first rows of
``runs/signoff.csv``. The partition's run took its feed points from
``signoff/segment_correlator_sources.toml``. The grade's partition now has
its own table, ``signoff/segment_correlator_125_sources.toml``, generated
from its abstract and the grade's top floorplan, which holds the same 520
and 546 points. The partition's first whole run failed only ``record``, for
the missing rows, and was repeated with ``--record`` after the pins were
copied.

Own checks
----------

``make -k grade-own-checks`` passed every check (24 PASS lines):

* no banned cell in either final DEF,
* macros, die area and pins as in release 1.1, at both levels (4 and 5
  macros, 245 and 432 pins),
* hold-fix cells 0.38% of the partition's cell area and 1.26% of the top's,
* scan shift through every chain of both levels, on the final netlists,
* no control output unknown after reset, RTL and netlist, both levels,
* static drop of the block 0.97 mV on ``VDD`` and 0.90 mV on ``VSS``,
* flat timing, worst setup +0.410 ns (``func``) and +0.239 ns (``shift``)
  at the slow corner, hold +0.026 ns at the fast corner, every loaded
  driver annotated,
* flat ``clk_core`` insertion 3.677 ns and skew over ``clk_core`` and
  ``clk_cfg`` 0.676 ns,
* the partition's feed points as generated.

The skew is larger than release 1.1's 0.394 ns. ``clk_cfg`` is balanced to
the mean arrival of ``clk_core`` at the fast corner, where hold between the
two binds, and at the slow corner its registers (3.929 to 3.953 ns) come
0.25 ns after the latest ``clk_core`` sink (3.677 ns). The earliest sinks
are the banks of ``u_segment_2`` (3.277 ns), clocked early as the plan
allows.

Before and after
----------------

Release 1.1 is the partition after the kit-update ECO and the top after the
blanking change, at 115 MHz. Slack is sign-off's: setup at the slow corner,
hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.1
     - partition 125 MHz
     - top 1.1
     - top 125 MHz
   * - period
     - 8.695 ns
     - 8.0 ns
     - 8.695 ns
     - 8.0 ns
   * - setup ``func`` / ``shift``
     - +0.785 / +1.945 ns
     - +0.551 / +1.900 ns
     - +0.329 / +0.211 ns
     - +0.410 / +0.176 ns
   * - hold, both modes
     - +0.057 ns
     - +0.036 ns
     - +0.073 ns
     - +0.034 ns
   * - flat timing, setup / hold
     -
     -
     - +0.172 / +0.065 ns
     - +0.239 / +0.026 ns
   * - flat insertion / skew
     -
     -
     - 4.058 / 0.394 ns
     - 3.677 / 0.676 ns
   * - clock latency / skew at the level's registers
     - 1.684 / 0.191 ns (1.0)
     - 1.724 / 0.184 ns
     - 3.579 / 0.127 ns (1.0)
     - 3.711 / 0.124 ns
   * - hold-fix share of cell area
     - 0.46%
     - 0.38%
     - 1.67%
     - 1.26%
   * - static IR drop, level and summed
     - 0.41 mV
     - 0.39 mV
     - 0.49 mV, 0.90 mV
     - 0.58 mV, 0.97 mV
   * - placed cells
     - 14,665
     - 14,303
     - 23,067
     - 23,260
   * - block placed cells
     -
     -
     - 81,727
     - 80,472
   * - wire length
     - 1.066 m
     - 1.039 m
     - 2.395 m
     - 2.365 m
   * - power on the bench workload
     - 19.8 mW
     - 21.1 mW
     - 108.2 mW
     - 115.2 mW

Power rose 6% in the partition and 7% at the top for 8.7% more clock. The
top's 86.5 mW of macro power is mostly its four partitions (4 x 21.08 mW)
with the two-port SRAM's 2.21 mW, and each partition's four banks take
3.48 mW of its 21.1 mW. The 17 SRAMs so take 16.1 mW, about a seventh of
the block's 115.2 mW. (An earlier version of this record read the top's
macro figure as SRAM power and gave three quarters.) By group, from
sign-off's ``power`` figures on the workload at 8.0 ns (the top's from a
``--only power`` run on the same layouts):

.. list-table::
   :header-rows: 1

   * - group
     - partition 125 MHz
     - top 125 MHz
   * - sequential
     - 10.81 mW
     - 17.42 mW
   * - clock
     - 4.55 mW
     - 7.40 mW
   * - combinational
     - 2.24 mW
     - 3.91 mW
   * - macro
     - 3.48 mW (four banks)
     - 86.52 mW (four partitions, 84.31 mW, and the two-port SRAM, 2.21 mW)
   * - total
     - 21.08 mW
     - 115.25 mW

Not checked
-----------

* The top's DRC ran the kit's main rules, as for the other tops. The extra
  rules and the stricter antenna deck ran later on the same GDS by
  themselves and passed (the record *The tops of releases 1.2 and 1.3 under
  the kit's full rules*).
* The 125 MHz grade has no kit-update ECO, since it is built on the
  updated kit.
