First synthesis and the CORDIC iteration count
==============================================

The first synthesis of the partition counted its cells at three CORDIC
iteration counts, with the RTL otherwise unchanged, at the slow corner with
registers kept by name (the setting the sign-off checks need).

.. list-table::
   :header-rows: 1

   * - ``CORDIC_ITERATIONS``
     - partition cells
     - registers
     - latency (cycles)
     - latency limit
   * - 12
     - 9,486
     - 2,487
     - 20
     - 21
   * - 14
     - 10,335
     - 2,647
     - 22
     - 23
   * - 16
     - 11,115
     - 2,807
     - 24
     - 25

All three lie well below the estimate of 16,000 cells a partition. The
counts grow by about 400 cells an iteration, so no setting within 12 to 16
reaches the estimate, and 16 comes nearest. We set ``CORDIC_ITERATIONS`` to
16. Latency stays one cycle inside its limit, because the limit grows with
the iteration count. The counts include the four banks and 41 clock gates.
They leave out scan, clock tree, repair and fill, which placement adds.

The top synthesized with the partitions as black boxes to 17,050 cells
(3,606 registers: 3,153 on ``clk_core``, 217 on ``clk_cfg``, 224 on
``clk_det``), against its estimate of 14,000. The block then comes to about
61,500 synthesized cells against the 78,000 placed cells planned.

Post-synthesis timing with wire estimates from fan-out alone met at both
levels (+1.29 ns at the partition, +1.35 ns at the top, with the sign-off
constraints and 5% derates). The synthesis tool's own stricter estimate put
the partition's x/y generator and CORDIC adders at -0.64 ns before repair.
Placement, not this estimate, decides the RTL changes (see the placement
record).

Not checked in this run: hold at the fast corner, and shift-mode timing.
