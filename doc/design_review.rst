Design review
=============

The plan was reviewed twice before design work, each time by reading it
against the requirements and the limits and working concrete cases through
it. Each row gives the failing case, its severity, the fix now in the plan
and the interface (or the reason for none), and the test or run that covers
it. Bench runs are named by their plusargs (``test=...``) and bench:
``top`` is the ``scan_correlator`` bench, ``partition`` the
``segment_correlator`` bench, ``model`` the reference model's unit tests.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With fill returning the previous scan's image, row 2047 holds rows
       2035 to 2047 and 0 to 12 of scan s-1, while row 0 of scan s+1 needs
       the same rows of scan s. No slot is reusable, the refill is 25 to 28
       rows and row 0 runs at about 0.04. A slot of ``(row / 4) mod 7``
       also maps rows 2044 and 0 together.
     - serious
     - The prior of a row is its writeback one turn earlier. Memory rows
       are 12 bits with the turn's parity in [11], the controller keeps an
       image for each parity, and the window slides through row 0. Slots
       come from a ring pointer. The committed set is copied at row 2032 and
       three spare slots absorb a centre jump of up to 2 rows.
     - top ``test=workload`` (rows 2030 to 2047 and on past 0, heading
       moved by 2 rows at the turn, throughput of every row at least 0.8);
       model numbering tests
   * - R2
     - ``state_ready`` falls in cycle t, the registered advance stops the
       stages only at t+2, the output register is loaded again and a state
       is lost. The output merge then pairs segments wrongly. ``cell_ready``
       has the same round trip through the spine.
     - serious
     - An elastic buffer at every registered stream boundary, its ready
       taken from an almost-full level with room for the round trip.
     - partition and top ``test=backpressure``, every state checked
   * - R3
     - A detector reset seen by the core as a pointer of 0 before the reset
       flag makes a stale row look complete. A reset mid-row, or one ending
       mid-row, writes beat 140 at word 0 and misframes every later row, as
       does an early or late ``det_first``.
     - serious
     - The write side frames rows (drop until ``det_first``, pad short
       rows, drop beats past 256). Pointers return to zero by request and
       acknowledge with the compares masked, and the core finishes a row it
       started.
     - top ``test=det_reset``; model framing tests
   * - R4
     - A core reset at word 150 of a fill response: the controller sends
       words 150 to 255 after the reset and the block files them as the
       first words of its next request.
     - serious
     - Every fill word carries ``fill_row`` and unrequested words are
       dropped. Writeback marks ``wb_first`` and ``wb_last``. See also S6.
     - top ``test=core_reset``
   * - R5
     - Translation and heading written in two writes with the per-scan copy
       between them. Settings used live, so a configuration reset changes
       them mid-row. An asynchronous configuration reset changing registers
       between ``clk_core`` edges on timed paths.
     - serious
     - Every setting behind a commit bit, copied at row 2032 for the next
       scan, with a status register naming the turn that takes it.
       Configuration registers reset synchronously from their synchronizer.
     - top ``test=cfg_reset``; model commit tests
   * - R6
     - In range order each partition gets its 68 fill words as one burst,
       and with a translation of 3 cells the filled bank is read one cycle
       in four, so a row's fill takes 305 to 330 cycles against 320.
       Range-ordered writeback needs a 192-word row buffer.
     - serious
     - Both memory streams in segment-interleaved order.
     - top ``test=motion`` (translations of 3 and 8 cells) and the top's
       cell count at first synthesis
   * - R7
     - A heading change of 0.3 rows with an integer centre rounds a cell
       mapped to a + 0.3 to row a, so about a quarter of the cells land one
       row off.
     - serious
     - The descriptor carries the heading with its fraction into the CORDIC
       angle, rounded once at the end.
     - model mapping test against floating point (within 0.6 rows at
       headings 0.3 and -2.7); partition and top ``test=motion``
   * - R8
     - The 512x64 needs up to 1.38 ns of hold on its address and 1.22 ns on
       its data at the slow corner. From rising-edge registers each of a
       partition's 292 input pins needs about two delay cells, and after the
       ECO's ban about eight drive-2 buffers each, about 1,750 changed
       cells against about 800 allowed.
     - serious
     - Bank inputs, and both ports of the two-port SRAM, launched from
       falling-edge registers in the wrappers.
     - hold-fix cells after routing: 112 in the partition (0.34% of cell
       area) and 314 at the top (0.73%); after the kit-update ECO 151
       (0.46%) and 743 (1.69%), with 0.27% and 1.95% of cells changed beyond
       the swaps of banned cells (release run)
   * - R9
     - ``clk_cfg`` reaches its west-end registers in about 1.1 ns while
       ``clk_core`` is balanced to about 3.9 ns, so about 74 paths from the
       configuration registers into the core miss hold by about 2.4 ns.
     - serious
     - The ``clk_cfg`` tree follows the ``clk_core`` trunk and is balanced
       to the same insertion within the 0.8 ns skew.
     - flat clock check over both clocks: insertion 3.830 ns, skew 0.364 ns
       across ``clk_core`` and ``clk_cfg``; the top's 314 hold-fix cells
   * - R10
     - The size check allows 1.5 times ``cells``, so ceilings of 32,000
       and 28,000 admit far more than the 78,000-cell plan.
     - no change
     - Synthesis settings alone move counts by about half, so the ceilings
       are twice each level's estimate. The estimate is held by
       ``CORDIC_ITERATIONS`` and by reporting placed cells against 78,000.
     - placed cells per level in the README's targets table

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - M = 3, N = 8, centre history 0x7F, a neighbour 0x80. The maximum of
       whole states picks 0x80, and after a hit the history is 0x01 with no
       detection, where it should be 0xFF and detect.
     - serious
     - The history with most hits in its newest N-1 bits is chosen, the
       centre winning ties, and the maximum average is taken apart.
     - model update tests and the ``update`` vectors that every bench run
       checks its reference against; partition and top benches
   * - S2
     - At power-up neither memory image has been written, yet the window is
       filled from memory, so random histories give false detections for a
       turn. A later core reset loses the parity, and row 1001 then reads
       state two turns old.
     - serious
     - A prior row not written back since the restart is taken as zero
       state with no request. ``RESTART_ROWS`` lets software declare
       cleared images.
     - top ``test=core_reset`` (memory model starts with random content);
       model tests of the row count
   * - S3
     - At row 2047 the slots hold C-12 to C+15. The next scan's heading is 3
       rows lower, row 0 needs C-14 to C+10, and C-14 and C-13 have been
       overwritten. A cell mapped to C-12 reads its neighbour from the slot
       that holds C+15.
     - serious
     - A backward jump, or one beyond the ring, waits for the rows in
       flight and refills the whole window.
     - top ``test=heading_back``
   * - S4
     - Port budgets taken from the clock pin would leave inputs changing
       about 3.9 ns before the port registers are clocked, so about 137
       inputs need about 4 ns of hold delay that the ECO's ban would undo.
     - none as stated
     - The limits' port budgets count from the mean clock arrival at the
       port registers, not from the clock pin, so an input's hold window is
       the spread of those registers' arrivals (within 0.3 ns of the mean).
     - sign-off hold slack (+0.065 ns partition, +0.090 ns top, fast
       corner); flat timing met hold (+0.041 ns) once the top's hold repair
       counted its ``clk_core`` inputs 0.25 ns early
   * - S5
     - After a commit, a core reset alone returns the core's copy to its
       reset values while the registers still read the programmed ones.
       The commit bit is clear, so nothing reloads them.
     - serious
     - The committed set is kept in registers that only the configuration
       reset clears, and the core loads it at every restart.
     - top ``test=core_reset``
   * - S6
     - After two core resets the block requests row 990 again while 156
       words of the old response to row 990 are still to come. They carry
       the right ``fill_row`` and are stored as words 0 to 155.
     - serious
     - After a core reset the block drops every fill word and requests
       nothing until the controller's ``fill_idle`` is high.
     - top ``test=core_reset`` (the memory model keeps sending the old
       response)

Review of the blanking change
-----------------------------

The detection blanking sector of release 1.1 changes the architecture, so
its plan was reviewed the same way before the patch was written. Bench runs
here are those of the changed top's bench, which runs on the patched RTL and
on the netlists in sign-off.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R11
     - Sector 100 to 140. Row 99's last beat waits at the port with
       ``conv_ready`` low while row 100's beat 0 enters the output buffer's
       second entry. A flag that masks the port's output clears the waiting
       beat of row 99, which lies outside the sector, and so changes data
       under valid. At the sector's end row 140's last beat gets its bits
       back. A flag set before the buffer is set only after beat 0 has gone
       in.
     - serious
     - The row is decided in the cycle in which the buffer takes its beat
       0 (the output start). Beat 0 is masked by the compare at the
       buffer's input and beats 1 to 255 by a flag loaded in that cycle, so
       each beat enters the buffer with its own detect bits.
     - top ``test=blank_sector`` (``conv_ready`` held low across both
       edges of a sector, every beat checked); ``test=blank_timing``
   * - R12
     - The ``clk_cfg`` leaves stand at the kit's fanout limit of 8 with
       about 7 free places in all, so 23 new registers on the nearest leaf
       give it up to 31 loads. A register written through the staging
       clock gate keeps the gate's old enable if only its own cones are
       copied, and 0x34 is then never written.
     - serious
     - The new registers get three leaves of their own on the nearest
       ``clk_cfg`` parent net with room, at most eight registers each,
       listed under ``except`` in ``[frozen]``. The register has no clock
       gate: its write is a select at each D input, built in the patch.
     - sign-off ``clocks``, ``electrical`` and ``[frozen]`` ``clock_tree``
       on the changed layout; top ``test=blank_sector`` writes and reads
       0x34 on the netlists
   * - R13
     - Copying the fan-in cones of ``cfg_rdata`` bits 0 to 10 and sweeping
       the old ones adds about 160 cells and removes about 145. With the
       new function and the drivers of the 2 mm nets the count reaches 500
       to 550 against a target of about 450, before hold.
     - serious
     - Only the compare is copied from the new netlist. The write select,
       the detect mask and one shared decode of 0x34, ORed into the D input
       of each read-data register that the new register drives, are built
       by hand, and equivalence with the new netlist proves the whole.
     - own check of the changed cells and sign-off ``frozen`` and ``equiv``
       on the changed layout
   * - R14
     - ``ROW_STATUS`` shows row 100 at t0 and ``rst_cfg_n`` asserts at
       t0+5. By the rule of "a row that has started", row 100 keeps its
       blanking, but its beat 0 reaches the output buffer at t0+30 or later
       and is decided from the cleared register.
     - minor
     - The rule names the output start, and the interface states that
       ``ROW_STATUS`` does not mark it.
     - top ``test=blank_reset`` (``rst_cfg_n`` while ``ROW_STATUS``
       already shows the row after the one waiting at the port)
   * - R15
     - The synchronized configuration reset asserts between ``clk_cfg``
       edges, so at the next edge some bits of the register clear and
       others keep. With ``FIRST_ROW`` 100 and ``ENABLE`` kept and
       ``LAST_ROW`` cleared the sector reads 100 to 0, and a row decided
       then is blanked by neither value.
     - minor
     - The interface states that a row whose output start lies between the
       assertion and the second ``clk_cfg`` edge after it may be blanked or
       not, whole in either case.
     - the interface's statement; top ``test=blank_reset`` (configuration
       resets aimed at output starts with the sector enabled)

Review of the 125 MHz grade
---------------------------

The speed grade keeps the function and the pins and lays both levels out
again at 8.0 ns, so its plan was reviewed the same way, with the budgets
recomputed from the kit's Liberty. Figures in the last column are those of
the grade's run record.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R16
     - With the port budgets kept as 40% and 50% of the period,
       ``wb_data`` is signed off with 3.2 ns outside and 4.54 ns inside.
       The memory controller still needs its 3.5 ns, so the chip's path is
       3.5 + 4.54 + 0.26 = 8.30 ns against 8.0 ns, and ``conv_`` and
       ``cfg_`` miss by 0.35 ns and 0.70 ns. Sign-off would pass and
       integration fail.
     - serious
     - The budgets stay in nanoseconds at both grades: 3.5 ns at the memory
       ports, 4.35 ns at the converter port, 8.7 ns of 16 ns at the
       configuration port and 5.6 ns on ``clk_det``. That leaves 4.24 ns and
       3.39 ns inside after uncertainty.
     - the grade's locked limits and sign-off ``sdc`` and ``slack`` of
       ``scan_correlator_125``; the budget table of the integration notes
   * - R17
     - A share of ``CORE_PERIOD_NS`` at its default of 8.695 ns gives
       3.478, 4.3475 and 8.695 ns, below the locked 3.5, 4.35 and 8.7 ns,
       so the released top configurations fail ``sdc``, and placement and
       repair see other budgets, so the released layouts change. No single
       share gives the crossing bound of 8.0 ns at both grades either.
     - serious
     - Only the clocks follow ``CORE_PERIOD_NS`` (``clk_cfg`` at twice
       it). Budgets and the 8.0 ns bound stay literals at both grades.
     - the five released configurations' SIGNOFF PASS and
       ``make check-release-layouts`` (every released final DEF and GDS
       byte for byte as in release 1.1) in the release run of the grade
   * - R18
     - The plan put the flat timing's worst at 8.0 ns on the paths between
       the spine and the partitions. Such a path is a register, about
       0.3 mm of buffered wire and a register, about 2.3 ns with every
       allowance, so it has over 5 ns of slack. The flat worst at 115 MHz is
       the shift-mode reset path held to the crossing bound, which does not
       move with the period, while the two-port read (6.56 to 6.86 ns at the
       slow corner) leaves about 0.5 ns after DOUT at 8.0 ns. A bound of
       7.5 ns would also have turned that reset path to about -0.33 ns.
     - serious
     - The bound stays at 8.0 ns, the worst paths are reported by class
       from placement on, and the two-port SRAM's read registers are
       placed at its data pins like the banks' capture registers.
     - worst paths by class at placement and after routing, and the
       read registers' distance to their pins, in the grade's run record;
       sign-off ``slack`` of both grade configurations; own flat timing
   * - R19
     - If the grade's workload ran ``clk_core`` at the bench's default of
       8.695 ns, its activity, power and the drop built on it would read
       about 8% low at 125 MHz, and a level at 13.8 mV would pass at 15 mV.
     - minor
     - Every bench run of the grade takes ``+period_ns=8.0``, which the
       grade's design descriptions add, so the workload runs at the SDC's
       period.
     - sign-off ``power`` and ``ir`` of both grade configurations; the
       power figure beside the 115 MHz one in the README

Review of the spare cells and the metal-only change
---------------------------------------------------

Release 1.3's plan was reviewed by someone who had no part in it, with the
released specification, the blanking change's patch set, configuration and
run record, and sign-off's rules for ``[frozen]``, equivalence and
structure. The plan first proposed a sector inversion bit for the blanking
sector. That bit adds no function, because the complement of a sector is
itself a sector (``LAST_ROW + 1`` to ``FIRST_ROW - 1``), which the released
register already takes, so the change became the minimum-range detect rule.
R21, R25, R26 and R27 were found against the dropped bit.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R20
     - Every kit cell has its pins on Metal1 (the XOR2's A pin is a 0.62 by
       0.28 um rectangle), so using a spare needs a new Via1 whose Metal1
       enclosure is a new Metal1 shape, and ``layers`` with Metal1 fails on
       every used spare and every cut tie. Incremental routing also rerouted
       173 nets beyond the 434 changed ones in the release 1.1 change, any
       of which can move a frozen layer.
     - serious
     - ``layers`` keeps TopVia1 and TopMetal1 only. The change's nets alone
       are routed, on Metal1 to Metal5, with every other net held as fixed
       special wiring, so the change costs at most the Metal1 to Metal5 and
       Via1 to Via4 masks.
     - ``[frozen]`` (``base_layers``, ``layers``) and the goal
       ``metal_nets_rerouted`` (at most the change's five nets at the partition and four at the top) of both
       metal configurations
   * - R21
     - Release 1.1's worst functional path (+0.329 ns, slow corner) runs
       through the blanking compare into the detect mask of the output
       buffer. An XOR2 in series there (0.29 to 0.54 ns at the slow corner,
       the kit has only a drive-1 XOR) and a detour to a cluster give about
       -0.05 to -0.3 ns, with no cell to add or resize in a metal-only
       change.
     - serious
     - The change is made in the partition's uncorrelated detect branch,
       off the M-of-N popcount path, and the slack of each changed path is
       read on the spare base before routing, with at least 0.1 ns left or
       another point of the cone taken.
     - the slack before and after in the metal-only change's run record;
       sign-off ``slack`` of both metal configurations
   * - R22
     - The locked blanking bench expects ``ID`` 0x50534332 and the released
       rule for every cell. A changed function reads another ``ID`` and
       other detect bits, so ``bench`` and ``gatesim`` fail on the locked
       bench alone.
     - serious
     - The locked benches and the blanking bench and case patches apply
       unchanged, and the change's bench patch follows them, changing
       ``ID`` and the reference rule and adding the change's checks.
     - ``bench``, ``gatesim``, ``mutants`` and ``coverage`` of both metal
       configurations, and ``lock`` in the checkout
   * - R23
     - The clock-tree comparison lists every cell with a clock pin, so the
       spare base's tied spare flip-flops show as added sinks, and an
       ``except`` that names clock leaves matches nothing and fails.
     - minor
     - ``except = ["spare_*"]`` with that reason, and the spare clock pins
       tied low.
     - ``[frozen]`` of both spare bases
   * - R24
     - About 29 clusters at the top cannot put every register of a 400 um
       spine within 150 um of one (two rows at most 224 um apart need about
       37), and about 18 in the partition against about 27 needed. With no
       cluster in a channel, the capture registers in the bank pin channels
       are 392 um from the nearest.
     - minor
     - The counts follow from the 150 um rule, with clusters allowed in the
       pin channels: 27 in the partition and 35 at the top.
     - the own spare check (``make check-spares-*``) on both spare bases
   * - R25
     - (Against the dropped bit.) A flip-flop at the west end driving a
       gate at the output merge is about 2 mm of wire, 0.33 to 0.44 pF
       against the flip-flop's 0.3 pF limit, and a drive-2 buffer's input
       allows about 200 um of gate-connected metal before the antenna rule
       fails. No diode can be added.
     - minor
     - Every cluster carries an antenna diode and two drive-2 buffers and
       inverters, counted in the spare record.
     - ``antenna`` and ``electrical`` of both metal configurations
   * - R26
     - (Against the dropped bit.) A used flip-flop stitched into the nearest
       chain across leaves missed shift hold by 0.78 ns in release 1.1's
       first try, and a metal-only change cannot add hold buffers.
     - minor
     - The change adds no flip-flop, so the chains are unchanged. A later
       change that uses a spare flip-flop joins it between two registers
       of its own leaf.
     - the own scan-shift check on both metal layouts
   * - R27
     - (Against the dropped bit.) ``cfg_wdata[30]`` is listed as an unread
       input in release 1.1, and an allowance that matches nothing fails
       ``structure``.
     - minor
     - None needed, since no new input bit is read. The metal
       configurations' allowances follow their netlists.
     - ``structure`` of both metal configurations

Review of the power recovery
----------------------------

Release 1.4's plan was reviewed against the released specification, sign-off's
power figures of release 1.3 and the kit's clock-gate cells. Findings R28 to
R32 follow.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R28
     - The kit's gates (``slgcp``, ``lgcp``) sample their enable while the
       clock is low. The bank command changes at rising edge t and the bank
       inputs capture at t + 0.5. A gate on the rising-edge clock closes at
       t on the old enable, so after an idle cycle the bank reads the
       previous address and a fill writes old data to an old address, and
       static timing passes it.
     - serious
     - The gates sit on the inverted clock that feeds the falling-edge
       registers, enabled by the bank command of the same cycle.
       ``memory_enable``, ``memory_read`` and ``memory_write`` stay ungated,
       and the gate check is timed to the falling edge.
     - the locked partition bench, which failed all 12 runs on a copy with
       the gate on the rising-edge clock (``BENCH FAIL``, 6,000 errors in
       ``workload``); the lockstep comparison; bank input class in the run
       record *Power recovery of release 1.4*
   * - R29
     - ``BLANK_SECTOR`` and the commit status registers take the
       synchronized configuration reset on a clock edge. Gated by the write
       strobe alone, a configuration reset after writing ``ENABLE`` never
       opens the gate, and rows stay blanked.
     - serious
     - A gate over a synchronously reset register opens on its load strobe
       or on the synchronized reset.
     - the locked blanking bench's run ``blank_reset``, which fired the
       check on a copy gated by the write strobe alone; the lockstep
       comparison's reset runs
   * - R30
     - With only the bank inputs (1.5 mW) and the low end of the clock tree
       (1.0 mW) the partition reaches 17.34 mW against 17.0 mW. About
       1.4 mW of the clock tree's 4.5 mW charges the clock pins and does not
       shrink with the buffers.
     - serious
     - The CORDIC field ring is a planned change, and each lever is
       measured at placement on the partition first.
     - ``goals`` (``power_mw``) of both low-power configurations: 15.65 and
       82.28 mW; power by unit in the run record
   * - R31
     - The benches compare beats with the model and equivalence compares a
       netlist with its own RTL, so a pointer FIFO whose level logic moves
       a ready or a fill request by one cycle passes every check.
     - minor
     - ``scripts/lockstep.py`` runs the release 1.3 and 1.4 RTL side by
       side on every bench run and compares every port at every clock edge.
       Each gate has a stale-use check in the RTL.
     - ``make lockstep-LEVEL`` in CI and ``make signoff``, seen to fail on
       copies with ``cell_ready`` and ``det_ready`` one cycle late
   * - R32
     - Leaf buffers sized to exactly the 150 ps clock-pin slew limit from
       placement estimates give sinks a little over it after routing.
     - minor
     - Leaves aimed at 165 ps at the slow corner, which routes to about
       100 ps at the typical corner.
     - ``clocks`` of both low-power configurations: 99.6 and 102.4 ps

Minor points taken into the plan: the output merge's buffers were already
pointer-based, so only their clock-pin share could be saved; the shifting
FIFO's last entry does not move on a pop; ``[frozen]`` does not compare macro
sites, which the project's own check holds.

Review of the area recovery
---------------------------

Release 1.5's plan was reviewed against the released floorplan, setup and
clock settings of both levels, the plan's floorplan and timing budgets, the
power recovery's record and the kit's SRAM views. Four findings were shown
with numbers. The fifth, on the skew aim, was checked against the power
recovery's record. Findings R33 to R37 follow.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R33
     - At 68% and 1:1.5 the strips beside the 784.48 um stack are about
       58 um wide and the only upright path past banks that block Metal1 to
       Metal4, with about 150 usable tracks each. About 370 nets cross
       between the stack and the north band, about 185 a strip beside
       bank 3.
     - serious
     - Each bank's lane is selected beside its capture registers and the
       bank after it, by placement where that is enough, and the strips
       beside banks 2 and 3 hold repeaters only. Placement was enough: the
       RTL is release 1.4's, and soft blockages keep logic out of those
       strips.
     - the floorplan trials and congestion maps in the run record *Area
       recovery of release 1.5* (131 nets cross the stack's top, against
       232 in release 1.4's layout; one buffer in those strips); ``drc``
       and ``routing`` of ``segment_correlator_compact``
   * - R34
     - 68% of a 1:1.5 core, snapped, with the 7.68 and 7.56 um margins,
       gives a die of about 1,249,700 um2, over the 1,245,000 um2 first
       planned, and the top on it 6,681,000 um2, over 6,650,000 um2.
     - serious
     - The goals are set from the sized dies with the margins counted,
       1,255,000 and 6,700,000 um2.
     - ``goals`` (``die_area_um2``) of both compact configurations:
       1,249,737 and 6,681,201 um2
   * - R35
     - The 150 ``cfg_`` and ``det_`` pins at 0.84 um need about 126 um of
       the west edge, and a 350 um spine leaves about 112 um below the
       detector buffer's halo, whose 7.68 um margin is too narrow to lead
       wires down.
     - serious
     - The buffer moves 60 um east of the west edge, and the pins reach
       40 um above its halo, keeping every pin's edge and order. Every
       ``cfg_`` pin stays below the halo, since a ``cfg_`` pin beside the
       buffer was wired over it and broke the antenna rule.
     - the project's pin and macro checks of the compact top (38 ``det_``
       pins above the halo, 242 upright tracks beside the buffer); ``drc``,
       ``routing`` and ``antenna`` of ``scan_correlator_compact``
   * - R36
     - Release 1.4's ``clock_balance_offset`` (0.25 ns) and flat input
       offset correct the placement estimate's error on release 1.4's
       trees. The compact trunk is about 0.26 ns shorter, which moves both
       errors by about the hold margins.
     - serious
     - The offsets are measured at the fast corner on the first compact
       tree of the final floorplan and set before the routed run:
       0.20 ns, a flat input offset of 0.05 ns and a partition insertion of
       1.75 ns. Repair on the estimates credits ``clk_cfg`` with the
       chain's aim.
     - ``timing`` hold of ``scan_correlator_compact`` and the flat hold
       check, with the measured errors in the run record
   * - R37
     - Release 1.4's earliest sinks are the partitions' bank input
       registers on the banks' clock branch, early by design, so balancing
       the top's gated entries alone may not bring the flat skew to 0.5 ns.
     - minor
     - The aim is at most 0.6 ns, with the sink group at each end named,
       under the 0.8 ns limit, and a top hold-fix share of at most 2%.
     - the flat clock check of the compact top: 0.470 ns, from the banks'
       falling-edge input registers to the output merge's gated entries;
       the hold-fix check: 1.44%
