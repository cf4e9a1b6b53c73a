Polar scan correlator: integration notes
========================================

The polar scan correlator (``scan_correlator``) is a hard block in IHP SG13G2
with a 115 MHz core clock. It takes the detector's amplitude stream, trades
the prior scan's state with external memory through the memory controller,
and sends detections to the scan converter. The outline is 4369.92 by
1973.16 um (8.62 mm2). Four copies of the hardened partition
``segment_correlator``, one for each 256-cell range segment, stand in a row
along the south side, and a spine along the north side holds the detector
buffer and the logic shared by the partitions.

Both levels pass sign-off in modes ``func`` and ``shift``, before and after
the ECO for the kit's late update, and our own checks on the two levels
together pass too. Every figure below comes from the release run (the run
record *Release 1.0*), whose figures for the original layouts equal those of
the earlier records, unless a row names another run. The ECO is covered at
the end, and after it release 1.1, which adds a detection blanking sector to
the top of the ECO by a functional ECO (the run record *Release 1.1*), the
125 MHz grade of release 1.2, release 1.3, which adds spare cells to
release 1.1 and makes the minimum-range detect rule in metal only, and
release 1.4, release 1.3's function laid out again for lower power.

The figures in these notes are those of each release's own release run, at
the commits that the README names. The layouts that the present RTL builds
keep every outline, macro site, pin, clock and port budget of those
releases, and their sign-off figures are in the README's table (the run
record *Rebuild of every release on the mended RTL*).

Outline and pins
----------------

The block uses every metal layer over its outline. Its signals run on
Metal2 to TopMetal1 (Metal5 at most inside the partitions) and its power
grid on TopMetal2, so no chip signal may cross the block. Pins on the west
and east edges are on Metal3, those on the north edge on Metal4.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west, south end
     - ``clk_core``, ``clk_cfg``, ``clk_det``, the three resets, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - west, beside the spine
     - ``cfg_`` (AXI4-Lite), then ``det_`` nearest the detector buffer in the north-west corner
   * - east, beside the spine
     - ``wb_``, ``fill_``, ``fill_req_``
   * - north, a 200 um stretch at the centre
     - ``conv_``

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - relation
   * - ``clk_core``
     - 115 MHz (8.695 ns)
     -
   * - ``clk_cfg``
     - 57.5 MHz (17.39 ns)
     - ``clk_core`` divided by two, rising edges aligned at the pins
   * - ``clk_det``
     - 80 MHz (12.5 ns)
     - asynchronous

``clk_core`` and ``clk_cfg`` are timed together and are not synchronized
inside the block. The constraints define both at their pins with aligned
rising edges. Any offset between them at the pins, jitter included, must
fit within the uncertainty that every clock carries (0.05 ns for hold,
0.26 ns for setup). ``clk_det`` reaches the core only through the detector
buffer.

Inside the block the ``clk_cfg`` tree follows the ``clk_core`` trunk and is
balanced to the same insertion. The port budgets in the next section count
from the mean clock arrival at the block's port registers, not from the
pin. The chip's tree must therefore treat the ``clk_core`` and ``clk_cfg``
pins as sinks with the block's own insertion (about 3.6 ns at the slow
corner, table below), so that the registers facing the block are clocked
together with its port registers.

.. list-table::
   :header-rows: 1

   * - figure, slow corner unless stated
     - limit
     - value
     - run
   * - ``clk_core`` insertion, pin to the latest flop or SRAM, flat
     - 5.1 ns
     - 3.830 ns
     - own checks
   * - spread of all ``clk_core`` and ``clk_cfg`` sinks, flat
     - 0.8 ns
     - 0.364 ns
     - own checks
   * - clock latency and skew at the top's own registers
     -
     - 3.579 ns, 0.127 ns
     - top sign-off
   * - sink latencies, flat (14,403 ``clk_core`` and 217 ``clk_cfg`` sinks)
     -
     - 3.466 to 3.830 ns, 3.766 to 3.812 ns
     - own checks
   * - clock tree inside a partition, from its ``clk_core`` pin
     -
     - 1.684 ns, skew 0.191 ns
     - partition sign-off
   * - clock slew at the registers, typical corner
     - 150 ps
     - 60 ps top, 70 ps partition
     - top and partition sign-off

No insertion figure is recorded for ``clk_det``, which has a small tree of
its own, nor for the block at the fast corner.

Port budgets
------------

Each port is timed to one clock. A budget is the part of the period left to
the chip outside the block, set as the input or output delay against the
mean clock arrival at the block's registers behind the port. The minimum
delay is 0 on every port, so an input must hold until the clock edge
reaches those registers, and an output may change from that edge on. Every
port is timed with an ``sg13g2_buf_2`` driver and a 20 fF load.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget each way, mode ``func``
   * - ``fill_*`` (``fill_req_*`` and ``fill_idle`` included), ``wb_*``
     - ``clk_core``
     - 3.5 ns
   * - ``conv_*``
     - ``clk_core``
     - 4.35 ns
   * - ``det_*``
     - ``clk_det``
     - 5.6 ns
   * - ``cfg_*``
     - ``clk_cfg``
     - 8.7 ns
   * - ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` [15:0] and [22:17]
     - ``clk_core``
     - 3.478 ns (40% of the period)
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``clk_cfg``
     - 6.956 ns (40%)
   * - ``scan_in[23]``, ``scan_out[23]``
     - ``clk_det``
     - 5.0 ns (40%)

In mode ``shift`` every clock runs at 40 ns and every port has 16 ns.
``scan_en`` and ``test_mode`` are held low in functional timing, and setup
from ``scan_in`` is not timed there. The reset pins are asynchronous. The
block bounds each one to its synchronizer at 8.0 ns and needs no timing
relation to any clock from the chip.

Resets
------

Each domain has an active-low reset that is asserted asynchronously and
released through a two-flop synchronizer on the domain's own clock. The
detector domain's synchronizer also takes ``rst_core_n``, so a core reset
stops ``det_ready`` at once. The configuration registers take their reset
synchronously from their synchronizer. While a domain is in reset none of
its ports accepts a transfer.

At power-up we expect this sequence:

* Hold all three resets low with every clock running. Our reset simulation
  holds them for eight ``clk_cfg`` cycles, and every valid, ready, first and
  last output is defined from the third ``clk_core`` cycle of the reset on.
* Release ``rst_cfg_n`` and program the registers. ``RESTART_ROWS`` is read
  at every restart, so a value meant for the first turn (4095 when both
  memory images hold zero state) must be written before the first row
  after the core reset.
* Release ``rst_core_n`` and ``rst_det_n``. ``det_ready`` rises at most 16
  ``clk_det`` cycles after the later of the two releases, and the block
  requests no fill until it has sampled ``fill_idle`` high.

Note that a set written to the staging registers with ``COMMIT`` is copied
only when the core starts row 2032. After a configuration reset the block
therefore runs on the reset values until that copy, and the copied set
takes effect from the next row 0 or restart.

A reset of one domain alone does the following (the interface
specification, section Resets):

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_det_n``
     - The detector buffer is emptied. The core finishes the row that it is
       reading, and complete rows that have not started are dropped. The
       detector port drops beats until a ``det_first`` after the flush. The
       next row is a restart unless it follows the last row processed.
   * - ``rst_core_n``
     - The core and the four partitions are reset and the detector buffer is
       emptied. ``wb_valid``, ``conv_valid`` and ``fill_req_valid`` fall at
       once, and the cut row is not completed, so the controller can see
       ``wb_first`` without ``wb_last``. The core reloads the committed set
       and restarts at the first complete row after the flush. With
       ``RESTART_ROWS`` at 0 every prior row is taken as zero state until it
       is written again.
   * - ``rst_cfg_n``
     - Every register returns to its reset value, the committed set and
       ``COMMIT`` included, and an AXI transaction in progress ends without
       a response. The core keeps the set in force until the next restart
       or turn and then loads the reset values.

Memory controller
-----------------

The controller holds the prior scan's state. Memory rows are 12 bits wide
(``L[10:0]`` the azimuth, ``L[11]`` the turn's parity), so it keeps 4,096
rows of 256 words of 64 bits (8 MiB). Both streams carry a row's words in
segment-interleaved order, in which beat ``k`` carries word
``64 * (k mod 4) + (k div 4)``. Each stream moves 256 words a row, which at
the detector's rate of one row in 3.2 us is 640 MB/s each way. The details
are in the interface specification, sections Fill requests and responses
and Writeback and scan-converter output.

Fill:

* The block requests each prior row that it needs by ``fill_req_row``, ahead
  of need, with at most two requests outstanding. It never requests a row
  that it takes as zero state.
* The controller answers requests in order, each with the row's 256 words,
  every word tagged with ``fill_row`` and the last one with ``fill_last``.
* A response must hold every writeback word that the controller took before
  it took the request.
* The block drops any word whose ``fill_row`` differs from the row of the
  oldest outstanding request.
* The block takes the words of every request that it has issued whatever
  ``wb_ready`` and ``conv_ready`` do, so a controller with one memory port
  may serve the two streams one at a time.

Writeback:

* Each processed row leaves as 256 words with ``wb_row`` set to its memory
  row ``L``, the first with ``wb_first`` and the last with ``wb_last``.
* Rows leave in the order they were processed.

``fill_idle`` must be high only while the controller has no fill response
outstanding. It must be held low from the acceptance of a request until the
last word of its response has been taken. After a core reset the block
takes and drops every fill word and issues no request until it has sampled
``fill_idle`` high, because a response to a request from before the reset
could otherwise be taken for a new one.

Scan and test
-------------

The block has 24 chains on ``scan_in[23:0]`` and ``scan_out[23:0]``. Chains
0 to 15 pass through the partitions, chain ``4p + j`` being chain ``j`` of
partition ``p``, and each holds the 701 or 702 flops of that partition
chain (partition sign-off). Chains 16 to 23 are the top's
own, with chain 16 on ``clk_cfg``, 17 to 22 on ``clk_core`` and 23 on
``clk_det``. Every chain holds at most 1,000 flops. The lengths of the
top's own chains are not recorded with the runs.

* For shift, ``scan_en`` and ``test_mode`` are high and every clock runs at
  25 MHz (40 ns).
* ``test_mode`` holds every clock gate open and hands each reset pin
  straight to its flops, so the resets must stay high while the chains
  shift.
* Each chain begins with falling-edge flops. Driven after the falling edge
  and sampled before the rising edge, a chain shows its input after as many
  cycles as it has flops.
* The SRAMs are not in any chain.
* In functional use ``scan_en`` and ``test_mode`` must be tied low.

Every chain shifted a pattern through in simulation, on the placed
netlists in the own checks and on the final netlists of the original and
the ECO layouts. The worst setup slack of the block is in mode ``shift``,
+0.561 ns at sign-off and +0.337 ns flat across both levels (+0.238 ns and
+0.170 ns after the ECO).

Supply
------

The block has one supply domain, ``VDD`` and ``VSS`` at 1.2 V. The SRAMs'
``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` and their ``VSS!`` to
``VSS`` inside the block.

The supply pins are the block's TopMetal2 straps, 5.0 um wide at a 60 um
pitch, which run east to west over the core from x = 7.68 um to 4362.24 um.
The first ``VSS`` strap is centred at y = 27.56 um and the first ``VDD``
strap 30 um above it, which gives 33 ``VSS`` and 32 ``VDD`` straps.
TopMetal2 over the block belongs to the chip's power, and the chip's grid
must join every strap. Below it the top's TopMetal1 stripes (3.2 um at
50.4 um) feed the spine, and the partitions' TopMetal1 supply pins meet the
straps through vias.

The static drop budget is 30 mV on each rail, 15 mV for the top and
15 mV for the partition (1.25% of the supply at each level), because the
two drops add. The figures below start at the block's pins, so the chip's
own drop up to the straps comes on top of them.

.. list-table::
   :header-rows: 1

   * - level
     - fed at
     - static drop
     - run
   * - top
     - its TopMetal2 pins over their whole length
     - 0.48 mV
     - top sign-off
   * - partition
     - 520 ``VDD`` and 546 ``VSS`` points where the top's straps cross its stripes
     - 0.38 mV
     - partition sign-off
   * - block, the two added
     -
     - ``VDD`` 0.85 mV, ``VSS`` 0.76 mV
     - own checks

The block draws 105 mW on the bench workload at the typical corner (top
sign-off).

SRAM tie-offs
-------------

Every SRAM input is launched from a falling-edge register, because the
macros need over a nanosecond of input hold at the slow corner (up to
1.38 ns on the 512x64). The BIST ports are tied off, so the chip has no
test access to the SRAMs.

.. list-table::
   :header-rows: 1

   * - macro
     - use
     - tied pins
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - four window banks in each partition, 16 in all
     - ``A_DLY`` high. ``A_BM`` all ones, since every write stores a whole
       word. ``A_BIST_EN``, ``A_BIST_CLK`` and every other ``A_BIST_*`` input
       low.
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - detector buffer, one
     - Port A only writes: ``A_REN`` low, ``A_MEN`` and ``A_WEN`` driven
       together, ``A_BM`` all ones, ``A_DOUT`` open. Port B only reads:
       ``B_MEN`` and ``B_REN`` driven together, ``B_WEN``, ``B_DIN`` and
       ``B_BM`` low. ``A_DLY`` and ``B_DLY`` high.
       Every ``A_BIST_*`` and ``B_BIST_*`` input low.

Hand-off views
--------------

``make handoff`` writes the views of a level (``scan_correlator`` for the
block) into ``build/handoff/LEVEL`` for the present kit and into
``build/handoff/LEVEL_eco`` for the updated one, and those of the later
releases into ``build/handoff/scan_correlator_blanking``,
``build/handoff/LEVEL_125``, ``build/handoff/LEVEL_spares`` and
``build/handoff/LEVEL_metal``, each with a ``MANIFEST.txt`` that names the
commit and gives the SHA-256 of every file.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the merged layout
   * - LEF
     - the abstract
   * - Liberty
     - timing at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
   * - netlist
     - the final gate netlist
   * - SPEF
     - the extraction at each of the three corners
   * - SDC
     - one for each mode, ``func`` and ``shift``

Kit update and ECO
------------------

The updated kit bans every delay cell (``sg13g2_dlygate4sd1_1``,
``sd2_1`` and ``sd3_1``) and every drive-1 buffer and inverter
(``sg13g2_buf_1``, ``sg13g2_inv_1``). It also raises the wire capacitance
by 10% on every routing layer and leaves the resistance unchanged. A script
applies the update to the installed kit at build time, so the ECO builds
from the same kit installation as the original. The ECO started from the
routed databases and kept the outline, the macros, the pins and their
order, and the logic.

* In each partition 1,886 drive-1 buffers and inverters, which its placement
  had inserted, were swapped one for one for drive-2 cells, and 39 hold
  buffers were added (0.27% of its cells beyond the swaps).
* In the top one buffer without a load was removed, five cells were resized
  and 429 hold buffers were added (1.95%). They keep hold at the inputs on
  ``clk_core`` with the early offset that flat timing needs.
* The chip sees the same pins, the same clocks and the same port budgets.
  The ECO's views in ``build/handoff/scan_correlator_eco`` are timed and
  extracted with the updated kit, with the slow and fast corners' rules
  each 10% above the kit's.

.. list-table::
   :header-rows: 1

   * - figure
     - original
     - ECO
   * - setup slack, slow corner, ``func`` / ``shift``
     - +0.941 / +0.561 ns top, +0.829 / +1.842 ns partition
     - +0.895 / +0.238 ns top, +0.785 / +1.945 ns partition
   * - hold slack, fast corner
     - +0.090 ns top, +0.065 ns partition
     - +0.067 ns top, +0.057 ns partition
   * - flat timing, worst setup and hold
     - +0.337 ns, +0.041 ns
     - +0.170 ns, +0.065 ns
   * - hold-fix cells, share of cell area
     - 0.73% top, 0.34% partition
     - 1.69% top, 0.46% partition
   * - static IR drop
     - 0.48 mV top, 0.38 mV partition, 0.85 mV added
     - 0.49 mV top, 0.41 mV partition, 0.90 mV added
   * - ``clk_core`` insertion, flat
     - 3.830 ns
     - 4.035 ns
   * - skew over ``clk_core`` and ``clk_cfg``, flat
     - 0.364 ns
     - 0.391 ns
   * - power on the bench workload
     - 105.4 mW
     - 107.9 mW

The worst setup path after the ECO is the shift-mode bound on the reset
tree from ``rst_core_n``, which crosses the spine and lost 0.32 ns to the
heavier wires. The block's own ``clk_core`` insertion grew by 0.2 ns, which
the chip's tree should allow for when it moves to the updated kit.

Release 1.1: detection blanking sector
--------------------------------------

Release 1.1 is the top after the kit update with a sector of azimuth in
which the block reports no detection (the interface specification, section
Detection blanking sector). It was made as a functional ECO on the routed
database of the kit-update ECO, and the partition is the kit-update ECO's.
The outline, the pins and their order, the clocks, the port budgets and
every cell of the ECO's layout stay as they were. 322 cells were added, 1.42%
of the top's (the run record *Detection blanking sector by functional ECO*).

At the ports and registers the change adds the following.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - ``ID`` (0x00)
     - 0x50534331
     - 0x50534332
   * - ``BLANK_SECTOR`` (0x34)
     - reads 0, ignores writes
     - ``FIRST_ROW`` [10:0], ``LAST_ROW`` [26:16], ``ENABLE`` [31], reset
       to 0 by ``rst_cfg_n``
   * - ``conv_data`` bits 8, 17, 26, 35
     - the four detect bits
     - 0 on every beat of a blanked row, decided at the row's output start
   * - ``cfg_wdata[26:24]`` and ``[31]``
     - not read
     - read by ``BLANK_SECTOR``, each through a buffer of its own
   * - scan chains 16 and 22
     - 217 and 528 flops
     - 240 and 529 flops, the new ``clk_cfg`` and ``clk_core`` registers

Software tells the releases apart by ``ID``. The sector applies without
``COMMIT`` and is not copied at row 2032. A blanked row's averages, its
writeback words and its state in memory are those of the same row not
blanked, so the controller and the next turn see no difference.

The hand-off views of release 1.1 are in
``build/handoff/scan_correlator_blanking/`` (GDS, LEF, Liberty at the three
corners, netlist, SPEF and SDC of both modes), timed and extracted with the
updated kit over the partition's ECO views in
``build/handoff/segment_correlator_eco/``. The LEF equals the ECO's but
for the antenna figures of the four write-data pins that are now read, and
the Liberty views carry their new setup and hold arcs.

.. list-table::
   :header-rows: 1

   * - figure
     - kit-update ECO
     - release 1.1
   * - setup slack, slow corner, ``func`` / ``shift``
     - +0.895 / +0.238 ns
     - +0.329 / +0.211 ns
   * - hold slack, fast corner
     - +0.067 ns
     - +0.073 ns
   * - flat timing, worst setup and hold
     - +0.170 ns, +0.065 ns
     - +0.172 ns, +0.065 ns
   * - ``clk_core`` insertion and skew, flat
     - 4.035 ns, 0.391 ns
     - 4.058 ns, 0.394 ns
   * - hold-fix cells, share of cell area
     - 1.69%
     - 1.67%
   * - static IR drop, top and added
     - 0.49 mV, 0.90 mV
     - 0.49 mV, 0.90 mV
   * - power on the bench workload
     - 107.9 mW
     - 108.2 mW

The worst functional path of release 1.1 is new, from the converter's row
pointer through the compare and the detect mask into the scan-converter
output buffer, +0.329 ns at the slow corner. Port budgets are unchanged.


Release 1.2: 125 MHz grade
--------------------------

Release 1.2 adds a faster grade of the block, ``clk_core`` at 125 MHz. It
is the function of release 1.1 (``ID`` reads 0x50534332, with the
detection blanking sector), laid out again on the updated kit, in the same
outline and with the same pins, pin layers and pin order as the release 1.1
top, so it drops into the same place on the chip. The 115 MHz views stay
as they are beside it (the run record *Speed grade 125 MHz*).

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - relation
   * - ``clk_core``
     - 125 MHz (8.0 ns)
     -
   * - ``clk_cfg``
     - 62.5 MHz (16.0 ns)
     - ``clk_core`` divided by two, rising edges aligned at the pins
   * - ``clk_det``
     - 80 MHz (12.5 ns)
     - asynchronous, unchanged

The port budgets are those of the 115 MHz grade, in nanoseconds, because
the time outside the block does not shrink with its clock: 3.5 ns at
``fill_*`` and ``wb_*``, 4.35 ns at ``conv_*``, 8.7 ns at ``cfg_*`` (of
16.0 ns) and 5.6 ns at ``det_*``. The scan ports keep 40% of their clock's
period in mode ``func``, which is 3.2 ns on ``clk_core``, 6.4 ns on
``clk_cfg`` and 5.0 ns on ``clk_det``, and 16 ns in mode ``shift``. The
reset pins keep the 8.0 ns bound to their synchronizers.

.. list-table::
   :header-rows: 1

   * - figure, slow corner unless stated
     - release 1.1
     - 125 MHz grade
   * - ``clk_core`` insertion, pin to the latest flop or SRAM, flat
     - 4.058 ns
     - 3.677 ns
   * - spread of all ``clk_core`` and ``clk_cfg`` sinks, flat
     - 0.394 ns
     - 0.676 ns
   * - ``clk_cfg`` sink latencies, flat
     -
     - 3.929 to 3.953 ns
   * - clock tree inside a partition, from its ``clk_core`` pin
     - 1.684 ns (release 1.0)
     - 1.724 ns
   * - setup slack, ``func`` / ``shift``
     - +0.329 / +0.211 ns
     - +0.410 / +0.176 ns
   * - hold slack, fast corner
     - +0.073 ns
     - +0.034 ns
   * - power on the bench workload, 125 MHz for the grade
     - 108.2 mW
     - 115.2 mW
   * - static IR drop, top and both levels added
     - 0.49 mV, 0.90 mV
     - 0.58 mV, 0.97 mV

To use the grade the chip team must:

* run ``clk_core`` at 8.0 ns and ``clk_cfg`` at 16.0 ns, and time its side
  of every port with the same budgets as before,
* take the chip's ``clk_core`` and ``clk_cfg`` pins as sinks with the
  grade's insertion (about 3.7 ns at the slow corner), because the budgets
  count from the mean clock arrival at the block's port registers,
* take the grade's views from ``build/handoff/segment_correlator_125/`` and
  ``build/handoff/scan_correlator_125/``, which ``make handoff`` writes
  with the updated kit (GDS, LEF, Liberty at the three corners, netlist,
  SPEF and SDC of both modes); the SDC names the 8.0 ns clock,
* allow for the higher power in the supply plan.

The memory controller's and the scan converter's contracts, the registers,
the reset behaviour and the scan chains (the number of chains and their
ports) are those of release 1.1. The chain lengths follow the grade's own
placement.

Release 1.3: spare cells and the minimum-range detect rule
-----------------------------------------------------------

Release 1.3 is release 1.1 at 115 MHz with spare cells at both levels
(the spare base, configurations ``segment_correlator_spares`` and
``scan_correlator_spares``) and a first change made on that base in metal
only (configurations ``segment_correlator_metal`` and
``scan_correlator_metal``): a cell inside the minimum range reports no
detection (the interface specification, section Minimum-range
detections). The outline, the pins, their layers and order, the clocks,
the port budgets, the scan chains and every cell of release 1.1 stay as
they were (the run records *Spare-cell base of release 1.3* and
*Metal-only change of release 1.3*).

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1 and the spare base
     - release 1.3
   * - ``ID`` (0x00)
     - 0x50534332
     - 0x50534333
   * - ``detect`` of a cell inside the minimum range (``r < min_range``),
       at ``state_detect`` and in ``conv_data`` bits 8, 17, 26, 35
     - ``hit``
     - 0
   * - ``detect`` of a window miss or of a correlated cell, new states,
       writeback, ``MISS_COUNT``, blanking, throughput, latency
     - as specified
     - unchanged
   * - pins, budgets, scan chains and their ports
     - as release 1.1
     - unchanged

With ``min_range`` at 0 the two releases behave alike. Software tells them
apart by ``ID``.

Masks. The spare base keeps every cell of release 1.1 and adds clusters of
spare cells, so it is a new base (all masks). The change keeps every cell
of the base, fill included, and its shapes on TopVia1 and TopMetal1: it
costs the Metal1 to Metal5 and Via1 to Via4 masks of the top's GDS, which
holds the partition's, whose own change is on Metal1 to Metal4 and Via1 to
Via3. Metal1 changes because each used spare pin takes a new Via1 with its
Metal1 enclosure.

Spare cells. Each cluster holds one NAND2, NOR2, AND2, OR2, XOR2, XNOR2,
AOI21, OAI21, MUX2, scan flip-flop with asynchronous reset, antenna diode
and tie-high, two drive-2 inverters, two drive-2 buffers and four tie-low
cells that hold the inputs. Every register of a level lies within 150 um of
a cluster's centre. The map for the next change is ``spares/spares.txt``
and ``spares/centres.txt`` in each spare base's build folder (every spare,
its cell and place), and ``make check-spares-LEVEL_metal`` lists which are
in use:

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spares
     - used by release 1.3
     - left
   * - partition, each of the four
     - 27
     - 540
     - ``spare_c23_nand2_0``
     - 539
   * - top
     - 38
     - 760
     - ``spare_c09_or2_0``
     - 759

A later change that uses a spare flip-flop must join it to a scan chain
between two registers of its own clock leaf, because a metal-only change
cannot add hold buffers.

.. list-table::
   :header-rows: 1

   * - figure, slow corner unless stated
     - release 1.1
     - release 1.3
   * - setup slack, ``func`` / ``shift``
     - +0.329 / +0.211 ns
     - +0.319 / +0.197 ns
   * - hold slack, fast corner
     - +0.073 ns
     - +0.072 ns
   * - flat timing, worst setup and hold
     - +0.172 ns, +0.065 ns
     - +0.176 ns, +0.065 ns
   * - ``clk_core`` insertion and skew, flat
     - 4.058 ns, 0.394 ns
     - 4.070 ns, 0.394 ns
   * - hold-fix cells, share of cell area
     - 1.67%
     - 1.64%
   * - static IR drop, top and added
     - 0.49 mV, 0.90 mV
     - 0.49 mV, 0.89 mV
   * - power on the bench workload, typical corner
     - 108.2 mW
     - 108.2 mW
   * - placed cells of the block
     - 81,727
     - 84,587

The spares add leakage in proportion to their count (about 0.1 uW at the
top and 0.08 uW in each partition at the typical corner) and no switching
power. The hand-off views are in ``build/handoff/LEVEL_spares/`` and
``build/handoff/LEVEL_metal/``, timed and extracted with the updated kit,
each top over its own partition's views.

Release 1.4: power recovery
---------------------------

Release 1.4 is release 1.3's 115 MHz product at lower power (configurations
``segment_correlator_lp`` and ``scan_correlator_lp``). Both levels are laid
out again from RTL whose only change is clock gating, on the updated kit,
with clock trees built for power, and with spare clusters added after
routing by release 1.3's spare stage. The function, ``ID`` (0x50534333,
as release 1.3), the clocks, the outline, the macro sites and every pin
with its layer and place are as in release 1.1 and 1.3, and every port
behaves as in release 1.3 in every cycle (the run record *Power recovery
of release 1.4*).

.. list-table::
   :header-rows: 1

   * - power on the bench workload, typical corner
     - release 1.3
     - release 1.4
   * - partition, each of the four
     - 19.84 mW
     - 15.65 mW
   * - top's own cells and two-port SRAM
     - 28.80 mW
     - 19.68 mW
   * - block
     - 108.18 mW
     - 82.28 mW

Port budgets. The constraints and the port budgets of both levels are
those of the clock, port budget and memory controller sections above, at
115 MHz. Flat timing across both levels reads +0.925 ns of setup at the
slow corner and +0.041 ns of hold at the fast corner in ``func`` (+0.215 ns
of setup in ``shift``). The flat ``clk_core`` insertion is 4.099 ns and
the skew over ``clk_core`` and ``clk_cfg`` 0.792 ns, against 0.8 ns
(0.394 ns in release 1.3).

Scan. The block keeps 24 chains on the same ports, with the same clock of
each chain. The partition's four chains hold 706 flops each (701 or 702 in
release 1.3), because the CORDIC's field ring and its pointers add 19
flops, and the top's own chains hold 240 (``clk_cfg``), 529 to 531
(``clk_core``) and 223 (``clk_det``) flops. ``test_mode`` holds every new
clock gate open, as it does the released ones, so the shift and capture
rules of the scan section are unchanged. The patterns of release 1.3 do
not apply, since the netlists are new.

Software. ``ID`` reads 0x50534333, as in release 1.3, because the function
is the same. Software that must tell the two releases apart cannot do so by
the register file.

Spare map. The clusters follow the new placement, so their places differ
from release 1.3's. ``spares/spares.txt`` and ``spares/centres.txt`` in
each level's build folder give every spare with its cell and place, and
``make check-spares-LEVEL_lp`` lists which are in use.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spares
     - used
     - farthest register from a cluster's centre
   * - partition, each of the four
     - 26
     - 520
     - none
     - 129.5 um
   * - top
     - 38
     - 760
     - none
     - 129.8 um

.. list-table::
   :header-rows: 1

   * - figure, slow corner unless stated
     - release 1.3
     - release 1.4
   * - setup slack of the top, ``func`` / ``shift``
     - +0.319 / +0.197 ns
     - +0.839 / +1.179 ns
   * - hold slack of the top, fast corner
     - +0.072 ns
     - +0.084 ns
   * - clock slew at the registers, typical corner
     - 74 ps and 64 ps
     - 100 ps and 102 ps
   * - hold-fix cells, partition and top
     - 0.45% and 1.64%
     - 0.49% and 4.19%
   * - static IR drop, summed over both levels
     - 0.89 mV
     - 0.88 mV
   * - placed cells of the block
     - 84,587
     - 82,707

The hand-off views are in ``build/handoff/LEVEL_lp/``, timed and extracted
with the updated kit, the top over its own partition's views.

Release 1.5: area recovery
--------------------------

Release 1.5 is release 1.4's 115 MHz low-power product in a smaller block
(configurations ``segment_correlator_compact`` and
``scan_correlator_compact``). Both levels are laid out again from release
1.4's netlists in new outlines, on the updated kit, with release 1.3's
spare stage. The function, ``ID`` (0x50534333), the clocks, the port
budgets, the scan chains and every port's behaviour are release 1.4's. Every
pin keeps its edge and its order along that edge, at a new position (the
run record *Area recovery of release 1.5*).

.. list-table::
   :header-rows: 1

   * - outline
     - release 1.4
     - release 1.5
   * - partition die
     - 1,043.52 x 1,557.36 um, 1,625,136 um2
     - 915.84 x 1,364.58 um, 1,249,737 um2
   * - partition core
     - 1,028.16 x 1,542.24 um
     - 900.48 x 1,349.46 um
   * - top die
     - 4,369.92 x 1,973.16 um, 8,622,551 um2
     - 3,859.20 x 1,731.24 um, 6,681,201 um2
   * - top core
     - 4,354.56 x 1,958.04 um
     - 3,843.84 x 1,716.12 um

Macro sites. In the partition the four banks stand in one column at
x = 65.76 um, from the south: bank 0 at y = 7.56 um mirrored (pins north),
bank 1 at 289.80 um, bank 2 at 488.46 um mirrored, bank 3 at 770.70 um, a
stack centred across the core with 58 um beside it on each side. At the
top the partitions ``u_segment_0`` to ``u_segment_3`` stand in a row on the
core's south edge from x = 40.32 um, 954.24 um apart (38.4 um channels),
and the detector buffer stands unrotated against the north edge at
x = 67.68 um, y = 1,503.60 um.

Pins. Every pin is on release 1.4's edge and layer. The table gives each
edge's buses in their order, with the first and last pin's place along the
edge (x on the north edges, y on the west and east edges), read from the
final DEFs of the release run.

.. list-table::
   :header-rows: 1

   * - level and edge
     - buses in order, first and last pin
   * - partition, north, Metal4
     - ``scan_in``, ``scan_en``, ``test_mode`` 32.16 to 36.96; ``segment``
       and ``param_*`` 91.68 to 117.60; ``row_*`` 317.28 to 416.16;
       ``cell_*`` 438.24 to 447.84; ``clk_core`` 457.92, ``rst_core_n``
       461.76; ``fill_*`` 591.84 to 655.20; ``state_*`` 781.92 to 801.12;
       ``scan_out`` 877.92 to 880.80 um. Pitch 0.96 um within a bus.
   * - top, west, Metal3
     - clocks 80.22 to 81.90; resets 152.46 to 154.14; ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out`` 1,320.90 to 1,362.06;
       ``cfg_*`` write channels 1,391.46 to 1,436.82, read channels
       1,440.18 to 1,480.50; ``det_*`` 1,488.06 to 1,525.86 um. Pitch
       0.84 um.
   * - top, east, Metal3
     - ``wb_*`` 1,453.62 to 1,519.98; ``fill_*`` data 1,538.46 to
       1,604.82; ``fill_req_*`` 1,694.70 to 1,705.62 um
   * - top, north, Metal4
     - ``conv_*`` 1,981.92 to 2,028.96 um

Power and budgets. The port budgets and constraints are those of the
sections above at 115 MHz, unchanged.

.. list-table::
   :header-rows: 1

   * - figure, slow corner unless stated
     - release 1.4
     - release 1.5
   * - partition power on the workload, typical corner
     - 15.65 mW
     - 15.76 mW
   * - block power on the workload, typical corner
     - 82.28 mW
     - 82.07 mW
   * - setup slack of the top, ``func`` / ``shift``
     - +0.839 / +1.179 ns
     - +0.932 / +0.911 ns
   * - hold slack of the top, fast corner
     - +0.084 ns
     - +0.080 ns
   * - flat timing, setup ``func`` / ``shift``, hold
     - +0.925 / +0.215 ns, +0.041 ns
     - +0.850 / +0.829 ns, +0.037 ns
   * - flat ``clk_core`` insertion and skew
     - 4.099 ns, 0.792 ns
     - 3.206 ns, 0.470 ns
   * - hold-fix cells, partition and top
     - 0.49% and 4.19%
     - 1.17% and 1.44%
   * - static IR drop, summed over both levels
     - 0.88 mV
     - 1.34 mV

Scan. The block keeps release 1.4's 24 chains on the same ports and
clocks, with the same lengths: 706 flops in each of the partition's four,
and 240 (``clk_cfg``), 529 to 531 (``clk_core``) and 223 (``clk_det``) in
the top's own. Placement stitches them anew, so the order of the flops
within a chain differs from release 1.4's, and the patterns of release 1.4
do not apply.

Spare map. ``spares/spares.txt`` and ``spares/centres.txt`` in each level's
build folder give every spare with its cell and place. The partition holds
24 clusters (480 spares) and the top 35 (700), with no register farther than
132.8 um from a cluster's centre.

The hand-off views are in ``build/handoff/LEVEL_compact/``, timed and
extracted with the updated kit, the top over its own partition's views.
