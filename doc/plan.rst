Polar scan correlator: design plan
==================================

The correlator sits ahead of the scan converter in the marine radar
processor. For every azimuth-range cell of the current scan it finds the
same patch of sea in the prior scan, after ownship translation and heading
change, and updates the cell's 8-bit hit history and 8-bit amplitude average
from the prior cell and its two azimuth neighbours. An M-of-N test on the
new history declares a detection. The scan has 2,048 azimuth rows and 1,024
range cells. We build it in IHP SG13G2 at 115 MHz as a top level
(``scan_correlator``) and one hardened partition (``segment_correlator``)
placed four times, one for each 256-cell range segment.

The ports, registers, data formats and the bit-exact correlation function
are defined in "Interface of the polar scan correlator". This note gives the
structure behind them, the floorplan, the clocks, and the sizes and margins
that the implementation rests on.

Structure
---------

Partition
~~~~~~~~~

Each partition takes one cell a cycle and runs one pipeline:

* **Input buffer.** An elastic buffer for the cell stream, which also holds
  the row descriptor and the detection settings of the row's first cell.
* **x/y generator.** Loads ``256p * cos + tx_s`` at a row's first cell and
  then steps x and y by the row's cosine and sine, so the product
  ``r * cos`` is never formed. The descriptor's values are already divided
  by the CORDIC gain, so no gain stage is needed.
* **Vectoring CORDIC.** Quadrant pre-rotation, then one iteration a stage.
  The angle accumulator starts at the heading offset with its fraction, so
  the mapped azimuth is rounded once, at the end. The amplitude and the
  cell's tags travel alongside.
* **Mapping and window test.** Rounds range and azimuth, tests the window,
  and forms the word index, lane and the three slots.
* **Scheduler.** The three prior rows lie in three different banks. Each
  bank's capture register keeps the last word read with its address, so a
  cell whose word is already held reads nothing. With near-identity mapping
  three cycles in four leave every bank free, and fill words are written in
  those cycles. A fill word also takes a bank while the pipeline stalls,
  because a write with ``A_REN`` low leaves ``A_DOUT`` as the last read left
  it (the macro's datasheet, operation table and timing diagram), so the
  stalled read is still there for its capture. The fill port therefore never
  waits for the output ports.
* **Window banks.** Four 512x64 single-port SRAMs behind a wrapper that
  launches address, data, mask and enables from falling-edge registers and
  captures read data at the output pins.
* **Update unit.** From registered read data: lane select, history
  selection by recent hits, maximum of the averages, history shift, M-of-N
  and the first-order average.
* **Output buffer.** An elastic buffer for the result stream.

The whole pipeline advances on one registered advance signal, which enables
one clock gate a stage. The scheduler keeps a skid register for the cycle
that the signal takes. Every registered stream boundary has an elastic
buffer whose ready follows an almost-full level with room for the round
trip, so back-pressure never overwrites a word that has not been taken.

Top
~~~

* **Detector buffer.** The two-port 512x32 SRAM holds two rows of 256
  detector beats, written on ``clk_det`` and read on ``clk_core``. The write
  side frames rows (drop until ``det_first``, pad short rows, drop excess
  beats). Word pointers cross in Gray code through two-flop synchronizers,
  and the row tags sit in a two-entry register file qualified by the same
  pointers. The core reads a complete row one word a cycle, rotating
  through the segments, so each partition gets four cells every four cycles.
* **Row parameters.** A sequential 16-step rotation CORDIC gives each row's
  sine and cosine while the previous row runs. The translation is scaled by
  the inverse gain once a scan. The unit also keeps the memory row, the
  restart count and the settings in force.
* **Window ring and fill distributor.** One ring of 28 slots serves all four
  partitions. The distributor requests prior rows one row ahead, sends each
  memory word to its segment and copies the words at each segment edge into
  the neighbour's guard, and replaces rows not written since the restart by
  zero words.
* **Writeback merge.** Packs four states of one partition into a word and
  interleaves the partitions, so no row buffer is needed.
* **Scan-converter output merge.** One small FIFO a partition, one beat for
  each range index once all four have it.
* **Configuration registers.** AXI4-Lite on ``clk_cfg``, with a staging set,
  a commit bit and a committed set that only the configuration reset
  clears, so a core reset alone resumes with the settings in force.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - x/y generator (the cell is taken into the input queue the cycle before)
     - 1
   * - pre-rotation with the first iteration, then one stage an iteration
     - ``N_C``, 16
   * - mapping and window test
     - 1
   * - scheduler request register (bank inputs launched on the falling edge)
     - 1
   * - bank latches its inputs
     - 1
   * - capture register at the bank outputs
     - 1
   * - update, first stage: lane select, recent-hit counts, history choice, maximum of averages
     - 1
   * - update, second stage: shift, M-of-N, average
     - 1
   * - output buffer
     - 1
   * - total
     - ``N_C + 8``, 24 at 16 iterations

The limit is 23 cycles at 14 iterations, plus one for each added iteration,
because the scan converter allots each row a fixed delay, so 25 at 16. The
pre-rotation shares a stage with the first iteration, which gives the cycle
that the history selection's counts of recent hits take, and one cycle is
still in hand.

Window
------

A cell's mapped row lies within 11 rows of the window centre, so that rows
``m - 1`` to ``m + 1`` lie within the centre and 12 rows each side: 25 rows.
Three more slots take fill and prefetch for the rows ahead, which gives 28.
Each row holds its segment and an 8-cell guard from each neighbour,
272 cells or 68 words. At 7 rows a bank the banks hold
``7 * 68 = 476`` of their 512 words.

Rows are assigned to slots by a ring pointer and not by row number,
because 2,048 is not a multiple of 28, and the window slides through row 0
like any other row. A prior row is the state written back one turn
earlier, so the window for row 0 of a new scan holds rows 2036 to 2047 of
the current scan's writeback, which the ring already has.

The three spare slots let the window move ahead by up to two extra rows at
a scan start (a larger heading offset) with no stall, because the next
scan's heading is known from row 2032. A larger jump stalls for the extra
rows. A backward jump, or a jump beyond the ring, waits for the rows in
flight and refills the whole window, as a restart does.

The ring is kept at the top for all four partitions, which share one ring
position. With ``H = (h + 128) >>> 8``, a row's window is memory rows
``Qc - 12`` to ``Qc + 12``, where ``Qc = (L + H - 2048) mod 4096``. The ring
keeps the memory row ``N`` of its next fill, the next slot, and the count of
fills issued (mod 64):

* A row keeps the ring when its window starts at or after the previous
  row's and within the rows already fetched. Otherwise (a restart, a
  backward move, or a jump past the ring) it waits until no row is in
  flight and rebases the ring at ``Qc - 12``.
* A fill of row ``N`` is issued only while ``N`` lies less than 28 rows
  above the window start of the oldest row in flight (a row is in flight
  until all four partitions have given its last state), and at most the
  windows of the next two rows ahead, widened at a turn by the committed
  heading change (0 to 3 rows).
* A row not written since the restart is sent as 68 zero words a
  partition, without a request. Other rows are requested, at most two
  outstanding, and only after ``fill_idle`` has been seen since the reset.
* A row starts once the last word of its window has gone to the partition
  queues, so that the four partitions start it together and no partition's
  state buffer fills while another waits for its window. Its
  ``row_centre_slot`` is counted back from the next slot, and its
  ``row_fill_count`` is the fill count less the fills issued beyond its
  window.

Measured with the partitions' RTL, a turn whose centre moves 2 rows further
costs no fill stall, a move of -1 costs nothing, and a move of -3 drains
and refills the window in about 6,650 cycles.

Translation moves a cell's mapped azimuth by up to ``t / r`` radians at
range ``r`` and translation ``t``, which is 326 t / r rows. The window's
11 rows therefore cover every cell beyond 89 cells of range at a
translation of 3 cells, and beyond 237 cells at 8 cells. Nearer cells are
window misses, counted in ``MISS_COUNT``, unless the minimum range already
covers them.

Throughput and traffic
----------------------

A partition's row is 256 cells, so 0.8 allows 320 cycles a row. Fill is 68
words a row for each partition and 256 words at the fill port, and
writeback is 256 words a row. Both memory ports are therefore busy 80% of
the time at 0.8, and fill requests run one row ahead.

In the interleaved order each partition takes one fill word in four. A
fill row goes into one bank. With unit-slope mapping a cell reads a new
word of each of three banks once in four cycles, so the filled bank is free
for at least three cycles in four and a row's 68 words need well under 320
cycles.

The detector delivers a row in 3.2 us, 368 core cycles, so the core keeps
up with 30% to spare. Throughput is measured over a row's own span: at a
partition from its first cell taken to its last, and at the top from the
row's first output beat to its last. Measured from row to row the top
would show only the detector's rate (0.70).

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period
     - relation
   * - ``clk_core``
     - 115 MHz
     - 8.695 ns
     -
   * - ``clk_cfg``
     - 57.5 MHz
     - 17.39 ns
     - ``clk_core`` divided by two in the chip clock unit, rising edges aligned
   * - ``clk_det``
     - 80 MHz
     - 12.5 ns
     - asynchronous

* ``clk_det`` reaches ``clk_core`` only through the detector buffer. The
  pair is bounded by ``set_max_delay -ignore_clock_latency`` of 8.0 ns and
  a ``set_false_path -hold``, both ways, with no other exception between
  them.
* ``clk_cfg`` and ``clk_core`` are timed together and not synchronized. The
  configuration registers take their reset synchronously from their own
  synchronizer, so they change only on clock edges, as the timed paths into
  ``clk_core`` assume. The ``clk_cfg`` tree follows the ``clk_core`` trunk
  and is balanced to the same insertion delay, within the 0.8 ns skew.
* Each domain has one reset synchronizer. A detector or core reset flushes
  the detector buffer: each side learns of the other's reset through a
  synchronized flag, and the pointers return to zero by request and
  acknowledge, with the full and empty compares masked meanwhile.

Scan
----

Full scan, with clock gating throughout. In shift mode every clock runs at
25 MHz (40 ns). ``test_mode`` holds every clock gate open and bypasses the
reset synchronizers. Chains are built for each clock domain, at most 1,000
flops each, stitched by placement along the clock tree's leaves, and never
end on a synchronizer's first stage. The falling-edge bank-input registers
come first in their chains. The partition has four chains and the top
brings out its own and the partitions', 24 in all.

Floorplan
---------

The block is about 4,520 by 2,055 um (2.2:1). The four partitions stand in
a row along the south side, about 1,080 by 1,620 um each (1:1.5), segment 0
in the west, with 40 um channels. A spine about 400 um tall runs along the
north side:

* the detector-buffer SRAM against the north edge at the west end, with
  its pins facing south, beside the AXI registers and reset synchronizers;
* the row parameters west of centre;
* the output merge at the centre, under the ``conv_`` pins;
* the fill distributor and writeback merge at the east end, beside the
  memory-controller pins.

Each partition's buses are registered in the spine above its pins.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west, south end
     - ``clk_core``, ``clk_cfg``, ``clk_det``, resets
   * - west
     - ``cfg_``, ``det_``, ``scan_``, ``test_mode``
   * - east
     - ``fill_``, ``wb_``
   * - north, centre
     - ``conv_``

Inside a partition the four banks are stacked in two facing pairs along the
south edge, unrotated so that their Metal4 supply pins run upright and
cross the Metal5 straps: bank 0 mirrored with pins north, a channel, bank 1
with pins south, then banks 2 and 3 the same way, about 784 by 905 um. The
capture registers and bank drivers sit in the two pin channels. The strip
beside the stack and the band to the north hold the logic, which flows
from the north pins through the x/y generator and the CORDIC to the
scheduler at the top of the stack, and back north from the update unit.
The partition's utilization of 52% is counted as the placer counts it,
cells and macros over the core, with the synthesized netlist before scan.

Layers and power:

* Partitions route signals on Metal1 to Metal5. Their grid is Metal1 rails,
  Metal5 straps across the banks and TopMetal1 stripes, with supply pins
  on TopMetal1.
* The top routes signals on Metal1 to TopMetal1. TopMetal2 carries its grid
  and pins and joins the partitions' TopMetal1 pins through a macro grid.
* The 30 mV static drop is split 15 mV to the top and 15 mV to each
  partition, 1.25% of the 1.2 V supply at each level, because the drops of
  the two levels add.

Timing budgets
--------------

* **Bank read.** The 512x64's clock-to-output is 6.4 to 6.7 ns at the slow
  corner. With 5% OCV (0.34 ns), 0.26 ns of uncertainty and the capture
  register's setup, about 1.2 ns is left for the wire, so the capture
  registers stand beside the DOUT pins. The banks may be clocked up to
  0.3 ns early, inside the skew limit.
* **Bank inputs.** The macro samples late: setup is negative (down to
  -1.27 ns) and hold reaches 1.38 ns at the slow corner. Launching from the
  falling edge holds the inputs half a period (4.35 ns) past the clock with
  no repair buffers, and still leaves about 4 ns for setup.
* **Insertion and skew.** The top trunk to the east partition's pin is
  about 5.7 mm, about 2.3 ns buffered, and each partition's own tree about
  1.6 ns: about 3.9 ns against the 5.1 ns cap. Skew across every flop and
  SRAM of ``clk_core`` must stay within 0.8 ns, measured flat.
* **Ports.** Port budgets count from the mean clock arrival at the port
  registers, as the sign-off timing rules define them. The memory
  controller's 3.5 ns leaves 5.2 ns inside, so the east ports are
  registered within about 100 um of their pins. The partition's own
  budgets, which are not locked, give 60% of the period outside (5.2 ns)
  and 40% inside (3.5 ns), and flat timing checks the sum.
* **ECO margin.** The kit update raises wire capacitance by 10%, so the
  original is closed with about 0.3 ns of setup slack at the slow corner.
  Hold-fix cells must stay few, because the ECO may change only 5% of the
  cells beyond one-for-one swaps of banned cells, and a delay cell swapped
  for a drive-2 buffer loses most of its delay. Falling-edge bank inputs,
  ``clk_cfg`` balanced to ``clk_core`` and chains stitched along the tree's
  leaves keep hold repair small.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - ceiling of the size check
   * - partition
     - 16,000 cells and four 512x64 banks
     - 32,000
   * - top
     - 14,000 cells and one two-port 512x32
     - 28,000
   * - block
     - 78,000 placed cells and 17 SRAMs
     -

The first synthesis counts the cells, and ``CORDIC_ITERATIONS`` is then set
within 12 to 16 to come nearest 16,000 cells a partition, without padding
or cutting function.

Speed grade: 125 MHz
--------------------

The 125 MHz grade is the same function as release 1.1 (the frozen RTL with
the blanking patch set applied to a copy) in the same outlines, with the same
17 SRAMs and the top's pins and pin order of release 1.1, so that it drops
into the same place on the chip. Both levels are laid out again, not changed
by ECO, and the 115 MHz configurations stay as they are beside it.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - note
   * - ``clk_core``
     - 8.0 ns (125 MHz)
     - ``CORE_PERIOD_NS`` in both SDCs, 8.695 ns when unset
   * - ``clk_cfg``
     - 16.0 ns (62.5 MHz)
     - twice ``CORE_PERIOD_NS``, still divided by two outside the block
   * - ``clk_det``
     - 12.5 ns (80 MHz)
     - unchanged, asynchronous
   * - every clock in ``shift``
     - 40 ns
     - unchanged

The grade is built on the updated kit from synthesis on: its Liberty bars
the banned cells at every step (synthesis, placement, clock tree, repair,
hold fixing, fill), and every extraction uses its rules with 10% more wire
capacitance. ``CORDIC_ITERATIONS`` stays 16, because it sets the function's
precision, so the partition latency stays 24 cycles against the limit of
25. No RTL change was needed.

Budgets at 8.0 ns:

* **Ports.** The time outside the block does not shrink with its clock, so
  the budgets stay in nanoseconds: ``fill_`` and ``wb_`` 3.5 ns, ``conv_``
  4.35 ns, ``cfg_`` 8.7 ns of 16.0 ns, and ``det_`` 5.6 ns on ``clk_det``.
  After 0.26 ns of uncertainty that leaves 4.24 ns inside at the memory
  ports and 3.39 ns at the converter port, ample for ports registered
  within 100 um of their pins. Scan ports keep 40% of the period in
  functional timing and 16 ns in shift. The partition keeps 40% of the
  period inside its ports (4.8 ns outside, 3.2 ns inside), and flat timing
  checks the sum.
* **Crossings and resets.** The 8.0 ns bound stays, because it is already
  no longer than the shortest period on either side of the detector
  crossing. The shift-mode reset paths from the reset pins through the
  test-mode bypass are held to it as before.
* **Bank read.** The 512x64's clock-to-output of about 6.45 ns at the slow
  corner, with 5% OCV (0.32 ns), 0.26 ns of uncertainty and up to 0.3 ns of
  scan-flop setup, leaves about 0.6 ns for the wire to the capture register,
  which stands beside the DOUT pins as in the 115 MHz layout.
* **Two-port read.** The 512x32 reads more slowly (6.56 to 6.86 ns at the
  slow corner), which leaves about 0.5 ns after DOUT. The grade's top
  placement stands each of its 32 read registers in the first row below its
  data pin and holds it there, where timing-driven placement had left some
  up to 190 um away.
* **Bank inputs.** Still launched on the falling edge, with 4.0 ns of half
  period.
* **Insertion, skew, hold fixing and drop.** The same limits as at
  115 MHz: flat ``clk_core`` insertion at most 5.1 ns, skew at most 0.8 ns
  over ``clk_core`` and ``clk_cfg``, hold-fix cells under 10% of cell area,
  15 mV a level and 30 mV summed. Power is expected to rise about in
  proportion to the clock.
* **Throughput.** At least 0.8 of a cell a cycle, now 100 M beats/s.

Spare cells and a metal-only change: release 1.3
------------------------------------------------

The 115 MHz product's base layers are to outlive small late changes, so
release 1.3 adds spare cells to release 1.1 at both levels, and makes the
first change after that base in metal only. The base is release 1.1 (the
partition after the kit-update ECO, the top after the blanking change) with
clusters of spare cells placed into its free sites. No signed-off cell
moves, the clock tree stays as it was, and releases 1.0 to 1.2 stay as
they are beside it.

The change comes from the tracker behind the scan converter. A cell inside
the minimum range is not correlated and reported ``detect = hit`` up to
release 1.2, so sea clutter and the ship's own structure near the antenna
reached the tracker as detections. From release 1.3 such a cell reports no
detection (*Minimum-range detections* in the interface specification).

.. list-table::
   :header-rows: 1

   * - configuration
     - layout
     - start
   * - ``segment_correlator_spares``
     - partition with spare cells
     - release 1.1's partition (``segment_correlator_eco``)
   * - ``scan_correlator_spares``
     - top with spare cells, over the partition above
     - release 1.1's top (``scan_correlator_blanking``)
   * - ``segment_correlator_metal``
     - the detect rule in metal only
     - ``segment_correlator_spares``
   * - ``scan_correlator_metal``
     - ``ID`` 0x50534333 in metal only, over the partition above
     - ``scan_correlator_spares``

Spare clusters
~~~~~~~~~~~~~~

Both levels get spares, because the partition holds the mapping, the update
unit and the M-of-N test, and the top holds the registers, the crossings
and the output merge. Every cluster holds the same mix:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
     - why
   * - NAND2, NOR2
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - any small function, and the gate most fixes need
   * - AND2, OR2
     - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - gating or forcing one signal without an extra inverter
   * - XOR2, XNOR2
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - inverting a bit under a condition, compares and parity
   * - AOI21, OAI21
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - a term added to or taken from an existing product in one level
   * - MUX2
     - ``sg13g2_mux2_1``
     - 1
     - a new source for a register or a field of the read-back
   * - inverter
     - ``sg13g2_inv_2``
     - 2
     - polarity, and a repeater on a long new net
   * - buffer
     - ``sg13g2_buf_2``
     - 2
     - repeaters, since a metal-only change cannot add one
   * - scan flip-flop
     - ``sg13g2_sdfrbp_1``
     - 1
     - a new state bit with asynchronous reset, as every register has
   * - antenna diode
     - ``sg13g2_antennanp``
     - 1
     - a long new net cannot get a diode once the base is fixed
   * - tie-high
     - ``sg13g2_tiehi``
     - 1
     - a constant 1 for a fix
   * - tie-low
     - ``sg13g2_tielo``
     - 4
     - hold every spare input, eight inputs at most each

No spare is a banned cell: no delay cell and no drive-1 buffer or
inverter. The kit's fanout limit of 8 holds on a tie net too, and the
cluster's 28 inputs (the flip-flop's D, SCD, SCE, RESET_B and CLK among
them) need four tie-low cells. That makes 20 cells a cluster. Every spare
input is tied low, so the flip-flop is held in reset with its clock pin at
0 and is part of no clock tree, and every spare output is open.

Clusters follow the logic. The spare stage takes every register of the
level and picks cluster centres greedily from a 10 um grid over the core,
each time the point that brings the most registers not yet covered within
130 um, and then moves each centre to the mean of the registers nearest it
where that keeps them all within 130 um. Points in a macro's halo are not
taken. The 20 um between 130 um and the rule's 150 um leaves room for the
cluster's own spread once its cells are legalized into the free sites
nearest the centre. The counts follow from the rule: 27 clusters in the
partition (540 cells), including one in each of the two pin channels
between the banks, and 35 at the top (700 cells), the west end of the spine
and the output merge under the ``conv_`` pins included.

The cells go into the released routed database with the fill taken out,
every signed-off cell locked while the spares are legalized, only the tie
nets routed, and the fill put back. The top's spare base is built over the
partition's spare base and its views.

The metal-only change
~~~~~~~~~~~~~~~~~~~~~

Both levels' copies of the RTL with the change's patch set applied are
synthesized again, and each new netlist is the reference for equivalence.
The layouts are changed with spare cells and wires only:

* **Partition.** The update unit's detect bit becomes
  ``correlated ? M-of-N : hit & missed``. In the base's netlist an A21OI
  forms the detect bit from the inverted ``hit`` (A1), the inverted
  correlated flag (A2) and the M-of-N branch (B1), so a spare NAND2 of
  ``hit`` and the window-miss flag takes the place of the inverted ``hit``
  on A1. The hit input is off the M-of-N popcount path.
* **Top.** Bit 0 of the read data register takes the other fields through
  an A21O whose B1 input is cleared while address 0x00 is read. A spare OR2
  of those fields and the address 0x00 read goes in front of B1, so that
  bit 0 of ``ID`` reads 1.

The change's nets (the two inputs' nets, the spare's output and the tie net
that the spare leaves, and at the partition the inverted ``hit`` that A1
leaves, so five there and four at the top) are routed alone on Metal1 to
Metal5. Every other net is held as it is: a routing session from the
patched DEF turns each of them into a special net with its wires and vias
as fixed shapes, routes the change's nets, and their wiring alone is spliced
into the patched DEF. Metal1 cannot be held, because each used spare pin
takes a new Via1 whose Metal1 enclosure is a new shape, so the change costs
at most the Metal1 to Metal5 and Via1 to Via4 masks. TopVia1 and TopMetal1
stay as they are.

Budgets:

* **Timing.** The released limits at 115 MHz in both modes and at both
  corners. The slack of each changed path was read on the spare base before
  routing, and a point that would leave less than 0.1 ns would be moved to
  another point of the same cone. The partition's ``hit`` input had
  4.14 ns (the popcount input 2.82 ns), and the top's B1 input 3.31 ns on
  ``clk_cfg``.
* **Power.** Unused spares add leakage in proportion to their count and no
  switching power.
* **Hold fixing and drop.** Hold-fix cells under 10% of cell area, 15 mV a
  level and 30 mV summed, as before.
* **Scan.** No flip-flop is added, so the chains and their patterns do not
  change. A later change that uses a spare flip-flop joins it to a chain
  between two registers of its own clock leaf.

Power recovery: release 1.4
---------------------------

The radar line's next board runs the processor in a sealed enclosure and
asks for the 115 MHz product at lower power, with release 1.3's function,
``ID``, clock, outline and pins. Release 1.4 is a new implementation of
both levels from synthesis on, like the speed grade, from RTL whose only
changes gate clocks and change how storage is clocked (``eco/low_power/``,
applied after the blanking and minimum-range patches). Releases 1.0 to 1.3
stay as they are beside it.

.. list-table::
   :header-rows: 1

   * - configuration
     - layout
     - goal
   * - ``segment_correlator_lp``
     - partition, laid out again in release 1.1's outline and pins
     - at most 17.0 mW on the workload
   * - ``scan_correlator_lp``
     - top over the partition above, in release 1.1's outline and pins
     - at most 92.0 mW for the block, its four partitions included

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's power of release 1.3 (typical corner, the benches' workload
run) is 19.84 mW for the partition and 108.18 mW for the block, of which
28.80 mW are the top's own cells. Registers take half of it: 9.98 mW for
the partition's 2,805 and 16.28 mW for the top's 3,630. A scan flip-flop's
clock pin costs about 2.5 uW at 115 MHz whether its data changes or not
(about 11 fJ an edge in the kit's Liberty), so a register clocked every
cycle costs most of its power even when it holds. Only 41% of the
partition's register clock edges and 7% of the top's were gated away on the
workload.

The largest holders of needless edges are:

* the top's fill queues, four shifting FIFOs of three 65-bit entries
  (780 registers, 4.5 mW) clocked every cycle, whose entries move on a pop;
* the output merge's four buffers, pointer-based but ungated (544
  registers);
* the banks' input registers (``memory_address``, ``memory_data``, 292
  registers), loaded on every falling edge while a bank is accessed about
  one cycle in ten;
* the CORDIC's cell fields, 11 bits carried unchanged down 15 stages
  (165 registers);
* the top's row records, row control and configuration registers (about
  300 registers), which change once a row or once a scan.

The clock trees are the other lever. Their leaves meet the kit's fanout of
8 and reach the registers at 60 to 74 ps at the typical corner, half the
150 ps limit, so their buffers are larger than the limit needs. The SRAMs
are accessed only when needed, and the logic is small, so neither is a main
lever.

What changes
~~~~~~~~~~~~

* Storage is clocked only when it loads. The fill queues become pointer
  FIFOs with a clock gate for each entry, enabled by its write select, and
  the output merge's buffer entries and the row records get the same.
  Per-row and per-scan registers are gated by their load strobes. Every
  gate is the ``clock_gate`` wrapper, which test mode holds open.
* A gate over a register with a synchronous reset opens on its load strobe
  or on the synchronized reset, so that a reset of one domain alone still
  clears it (``BLANK_SECTOR`` and the commit status).
* The banks' input registers capture on the falling edge. The kit's gates
  are latch-based and sample their enable while their clock is low, so a
  gate on the rising-edge clock would close on the previous cycle's
  command. Their gates sit on the inverted clock that feeds the
  falling-edge registers, enabled by the bank command of the same cycle
  (read or write for the address, write for the data), and
  ``memory_enable``, ``memory_read`` and ``memory_write`` stay ungated.
* The CORDIC's cell fields move into a ring of 16 gated entries, written
  when a valid cell enters and read 15 advances later by a pointer of its
  own, so that the read is a plain 16-way multiplexer from registers.
* The scheduler's tag addresses are gated by a correlated cell's advance.
  Its fill data was gated already.
* The clock trees are built for power: leaves of eight sinks aimed at a
  slower edge, and each gate placed at the median of its registers before
  the tree is built, so that its gated group hangs under it.
* Not changed: the function and every port's behaviour in every cycle,
  ``CORDIC_ITERATIONS`` (16), the latency of 24 cycles, throughput, the
  SRAMs, the supply, and the power analysis (corner, workload and window as
  released). Outlines, macro sites and pins are release 1.1's, and release
  1.3's spare stage adds the spare clusters after routing under the 150 um
  rule.

Derivation of the goals
~~~~~~~~~~~~~~~~~~~~~~~

The goals take 14% off the partition (17.0 mW) and 15% off the block
(92.0 mW). The saving of each lever follows from its registers' clock pins
and the share of edges it removes:

.. list-table::
   :header-rows: 1

   * - lever
     - estimate
     - derivation
   * - bank inputs
     - 1.5 mW a partition
     - 292 registers at about 5.8 uW, nine edges in ten removed
   * - CORDIC fields
     - 0.7 mW a partition
     - 165 registers at 5.5 uW, 15 of 16 edges removed, less the ring's
       16 gates and pointers
   * - partition clock tree
     - 0.8 to 1.5 mW
     - 4.5 mW, of which about 1.4 mW charges the 2,805 clock pins and does
       not shrink with the buffers
   * - fill queues
     - 3.8 mW
     - 780 registers, their clock pins and the shifting data
   * - output buffers
     - 1.2 mW
     - the clock-pin share of 544 registers
   * - row and configuration registers
     - 0.8 mW
     - about 300 registers, nearly every edge removed
   * - top clock tree
     - about 1 mW
     - as for the partition, on 6.6 mW

That gives 15.9 to 16.6 mW for the partition and about 22 mW of the top's
own, 86 to 90 mW for the block. With only the bank inputs and the low end
of the tree, the partition would reach 17.34 mW, over its goal, so the
CORDIC ring is a planned change and not an option, and each lever is
measured at placement on the partition before the top is built on it.

The release 1.4 run measured 15.65 mW for the partition and 82.28 mW for
the block, 19.68 mW of it the top's own (the run record *Power recovery of
release 1.4*). The clock trees gave more than estimated (1.5 mW in the
partition, 2.8 mW at the top), and the bank gates also cut the SRAMs' own
pin power by 0.78 mW.

Budgets
~~~~~~~

* **Timing.** Every released limit at 115 MHz in both modes and at both
  corners, flat ``clk_core`` insertion at most 5.1 ns and skew at most
  0.8 ns. A gate's enable is timed to the gate's clock pin, which comes
  earlier than its registers' clocks, so enables come from registers or
  short decodes.
* **Clock slew.** Leaves aimed at 165 ps at the slow corner, at which the
  tree is built, which routes to about 100 ps at the typical corner, against
  the 150 ps limit there.
* **Hold fixing and drop.** Hold-fix cells under 10% of cell area, 15 mV a
  level and 30 mV summed.
* **Throughput and latency.** At least 0.8, and 24 cycles, as released.

Verification
~~~~~~~~~~~~

The benches that signed off release 1.3 judge release 1.4 unchanged, with
its mutants and coverage. A gate must not move a port by a cycle, which a
bench that checks beats against the model cannot see, so
``scripts/lockstep.py`` runs the release 1.3 and 1.4 RTL of each level
under the same bench on every bench run, the resets of each domain alone
included, and compares every port at every edge of the level's clocks,
valid or not. Each new gate has a simulation-only check beside it that
every value read from a gated register equals an ungated copy's.

Area recovery: release 1.5
--------------------------

The radar line's cost-reduced processor asks for release 1.4's 115 MHz
low-power product in a smaller block. Release 1.5 is a derivative with
another outline: release 1.4's netlists (the low-power copy's RTL, ``ID``
0x50534333), clocks, port budgets, scan and power, laid out again at both
levels in about 23% less area. No RTL changes. Releases 1.0 to 1.4 stay as
they are beside it.

.. list-table::
   :header-rows: 1

   * - configuration
     - layout
     - goals
   * - ``segment_correlator_compact``
     - partition, cells and banks at 68% of the core, 1:1.5
     - die at most 1,255,000 um2, at most 16.0 mW on the workload
   * - ``scan_correlator_compact``
     - top over four compact partitions with a 350 um spine
     - die at most 6,700,000 um2, block at most 84.0 mW

Where the area goes
~~~~~~~~~~~~~~~~~~~

Release 1.4's partition is 1,625,100 um2 at 52%. The four banks and their
two pin channels form a stack of 784.48 by 954.48 um, and the band north of
it and the strips beside it hold 305,600 um2 of placed cells in about
838,000 um2, 36% full. The top is 8,622,600 um2, of which the spine (400 um
over the full width) holds 406,300 um2 of cells and the 150,700 um2
two-port SRAM, about 25% full.

Outline
~~~~~~~

* **Partition.** The synthesized cells (226,900 um2) and the banks
  (600,400 um2) at 68% give a core of 1,216,600 um2, which at 1:1.5 and
  snapped to the rows and sites is 900.48 by 1,349.46 um. With the released
  margins (7.68 and 7.56 um) the die is 915.84 by 1,364.58 um,
  1,249,700 um2. The stack stays as released and is centred across the core,
  which leaves a strip of 58 um on each side of it.
* **Top.** The four partitions in a row with the released channels
  (38.4 um) and side space (32.64 um), and a 350.28 um spine, give a core of
  3,843.84 by 1,716.12 um and a die of 3,859.20 by 1,731.24 um,
  6,681,200 um2.
* **Pins.** Every pin keeps its edge and its order along it. The
  partition's pins are placed by the released rule on the narrower north
  edge: the same groups west and east of the clock pins, Metal4, 0.96 um
  within a bus, the clock pins 3.84 um apart. At the top, the 150
  ``cfg_`` and ``det_`` pins need about 126 um of the west edge at their
  pitch, and only 112 um lie between the spine's south side and the
  detector buffer's halo. The pins therefore reach 40 um above the halo,
  which puts 38 ``det_`` pins beside the buffer, and the buffer moves 60 um
  east of the west edge. The gap holds 242 upright tracks (Metal2 and
  Metal4), so their wires run down beside it. Every ``cfg_`` pin stays
  below the halo (see the antenna fault in the run record *Area recovery of
  release 1.5*).

Partition placement
~~~~~~~~~~~~~~~~~~~

The banks block Metal1 to Metal4, so the side strips are the only upright
path between the stack and the north band. Each bank's 16-bit lane is
selected beside its capture registers in the pin channel and the bank after
it, which the placer does by itself on release 1.4's netlist: 131 nets
cross the top of the stack against 232 in release 1.4's layout, counted as
nets with pins on both sides of it. The strips beside banks 2 and 3 carry
those nets and take repeaters only. Soft placement blockages keep the
placer's logic out of them, and repair may still put buffers there.

With the strips closed, nearly all logic lies in the band north of the
stack (900.48 by 391.2 um, 352,300 um2). At placement, after scan, the
cells are 286,600 um2, 81% of the band, so the placer's density is 0.85.
At 0.75 it pushed the mapping logic into the upper pin channel, behind
bank 3 from the CORDIC, and missed setup by 6.7 ns. Routed, the placed cells
are 306,600 um2, 54% of all rows beside the banks, channels and strips
included.

Clock and timing
~~~~~~~~~~~~~~~~

The trees are built for power as in release 1.4. The offsets that release
1.4 measured on its own trees are not carried over. They are measured at
the fast corner on the first compact tree of the final floorplan, built
with release 1.4's settings otherwise:

* ``clock_balance_offset``: placement estimates read the top's
  ``clk_core`` registers 0.386 ns later than extraction and the ``clk_cfg``
  chain 0.189 ns later, so the chain aims 0.20 ns ahead (0.25 ns in
  release 1.4).
* ``hold_clock_credit``: repair on the estimates gives ``clk_cfg`` that
  aim back as source latency, so that it adds no hold buffers between the
  two clocks for a skew that extraction removes. The routed top's hold ECO
  then repairs hold on its own extraction.
* ``flat_input_offset``: extracted, the partitions' flops come 0.03 ns
  before the top's, so 0.05 ns (0.25 ns in release 1.4).
* ``block_insertion``: the compact partition's tree reaches 1.675 ns at
  the slow corner, so 1.75 ns (1.7 ns in release 1.4).

The flat skew over ``clk_core`` and ``clk_cfg`` aims at 0.6 ns or less
(limit 0.8 ns, release 1.4 0.792 ns), with the banks' falling-edge input
registers, which are early by design, at one end and the output merge's
gated entries at the other. The top's hold-fix cells aim at 2% of its cell
area or less (release 1.4 4.19%).

Budgets
~~~~~~~

Every released limit at 115 MHz holds at both levels: timing in both modes
at both corners, flat insertion at most 5.1 ns and skew at most 0.8 ns,
hold-fix cells under 10% of cell area, 15 mV a level and 30 mV summed,
throughput at least 0.8 and the latency of 24 cycles. The goals are the
dies above and power at most 16.0 mW for the partition and 84.0 mW for the
block, release 1.4's figures with 2% of room, so that the area is not bought
with power.

Verification
~~~~~~~~~~~~

The netlists are release 1.4's, so the locked benches, mutants and
coverage judge both configurations as they judged release 1.4, and
sign-off's equivalence holds the layouts to them. ``[frozen]`` keeps every
pin's edge and order against release 1.4's final DEF, and the project's own
checks add the utilization as the placer counts it, the placed density
beside the macros, the macro sites of this floorplan and the partition's
pin layer and pitch.
