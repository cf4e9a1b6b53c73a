Fill and row-start mends
========================

Two faults at the top's ports lay in the RTL that every release is built
from, so the mends change the frozen RTL (commit 3e81898) and with it every
layout of releases 1.0 to 1.5. No patch set carried either piece of code,
and all of them apply to the mended RTL as before. The bench gained a case
for each fault, and every configuration was laid out again and signed off
(the run record *Rebuild of every release on the mended RTL*).

A fill that waited for writeback
--------------------------------

With a controller that serves one stream at a time (no writeback word
taken while one of its fill words waits), a translation of 8 to 16 cells
and writeback pauses of 60 to 180 cycles, the block hung about 30 cycles
into a pause: ``fill_ready`` fell for good, with ``wb_valid`` high and
``det_ready`` low. The scheduler kept a fill word off a bank whose stalled
read waited for its capture, so the partition's fill register stopped, the
fill distributor (which takes a memory word only when all four partition
queues have room) dropped ``fill_ready``, and the stalled pipeline waited
for the output merge, whose writeback waited for the controller.

The 512x64's datasheet lists a write with ``A_REN`` low apart from a
write-through, and its timing diagram changes ``A_DOUT`` only after a read
or a write-through. The kit's model keeps ``A_DOUT`` through such a write.
A stalled read therefore survives fill writes, and the bank is now busy for
a fill word only in the cycle of a read (``rtl/segment_scheduler.sv``,
BANK ACCESS).

Converter beats spread over 325 cycles
--------------------------------------

A controller that offers the last word of each response 40 cycles after the
one before it put partitions 0 to 2 that far ahead of partition 3 at a
restart, because row control started the row at its window's last request
and each partition took the row's first cell once its own window rows had
landed. The early partitions filled their state buffers, the detector
reader's strict rotation stopped at their turn, and the late partition
starved. Row 300's 256 converter beats spread over 325 cycles (0.788
against 0.8). The fill distributor now reports the rows whose words have
not all gone to the partition queues (``rows_pending``), and row control
starts a row only once none of its window is pending.

Bench cases
-----------

``+test`` of the top's bench takes a list of tests, each later one run from
a full reset of the three domains and the bench's starting state, so that
the top keeps nine runs and the patched copies twelve, sign-off's most.

.. list-table::
   :header-rows: 1

   * - run
     - RTL of commit 95644ac
     - mended RTL
   * - ``backpressure,single_port +seed=2``
     - backpressure passes, then a fill word of row 313 waits 101 cycles
       (bound 100) with ``fill_ready`` and ``wb_ready`` low: BENCH FAIL
     - BENCH PASS, fill words wait 0 cycles, writeback words at most 180
   * - ``slow_output,late_last_word``
     - slow_output passes, then rows 2032 and 300 span 325 cycles
       (bound 320): BENCH FAIL
     - BENCH PASS, all 19 rows span 256 cycles
   * - the seven other runs
     - pass
     - pass

``single_port`` failed the old RTL on 14 of 16 seeds after backpressure and
on 22 of 24 alone. The nine runs take 7 s of simulation. The released
benches of both levels passed on the mended RTL before the cases were
added.

Knock-on changes in the flow
----------------------------

The mended netlists are synthesized afresh, and four scripts written
against the old netlists or layouts needed changes, found by layout-side
sign-off runs of every configuration on the working build:

* **Partition metal-only change.** The detect bit is now formed by an A21OI
  from the inverted hit, where the old base had a NOR2 of the correlated
  flag and the hit, and the script stopped at its cell check. The change
  now puts a spare NAND2 of the hit and the window-miss flag on the A21OI's
  hit input, which touches five nets (the change's own target was four).
  The old script is kept beside the new one for commit 95644ac's base.
* **Blanking change's patch.** For detect bit 8 the search for the output
  buffer's input net took a buffered copy of the buffer's load select, and
  sign-off's equivalence found ``out_data[8]`` unlike the netlist. Copies
  behind buffers and inverters now count as one net. The ECO's repair also
  buffered the start's reset trees, which took shift mode's recovery from
  ``rst_core_n`` to -0.226 ns; it now leaves them alone where the patch
  adds no load. Setup then missed by -0.016 ns on the blanking compare,
  whose wires the repair's estimate read 0.25 ns better than extraction,
  so the repair margin went from 0.05 to 0.25 ns (at 0.15 ns it missed by
  -0.040 ns, and at 0.3 ns it changed 455 cells, 2.003% of the start's
  22,716 against the own check's 2%). The change now counts 432 changed
  cells, 1.90%.
* **Top metal-only change.** With every other net held, the spare AND2
  beside the chosen OR2 had no access point from Metal2, in three clusters
  in turn. The change's nets now route on Metal1 to Metal5 (Metal1 was
  already among the masks the change costs), and a change that does not
  route is made again with the next nearest spare.
* **Compact outline.** The low-power netlist grew by 106 cells, and the
  outline derived at 68% grew the top to 6,702,456 um2 against the goal of
  6,700,000 um2. The partition's die is now fixed at release 1.5's 915.84
  by 1,364.58 um, at 68.19% as the placer counts it. On the mended netlist
  the partition then drew 16.014 mW on the workload against its goal of
  16.0 mW, 3.24 mW of it in the clock tree, so its leaves now aim at
  190 ps at the slow corner instead of 165 ps: 15.866 mW, the tree
  routing to about 112 ps at the typical corner.

.. list-table::
   :header-rows: 1

   * - configuration, working build
     - before the flow changes
     - after
   * - ``scan_correlator_blanking``
     - equivalence fails on ``out_data[8]``; setup -0.012 ns, shift
       recovery -0.226 ns
     - equivalent; setup +0.552 ns
   * - ``scan_correlator_metal``
     - stage stops (no access point); as ``scan_correlator_spares``
     - routes with the nearest OR2; setup +0.483 ns
   * - ``segment_correlator_metal``
     - stage stops at the cell check
     - five nets rerouted
   * - ``scan_correlator_compact``
     - die 6,702,456 um2 (goal 6,700,000)
     - 6,681,201 um2

Not checked
-----------

The macro's datasheet does not state in words that a write with ``A_REN``
low leaves ``A_DOUT`` unchanged; the mend rests on its operation table, its
timing diagram and the kit's model.
