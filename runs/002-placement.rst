Placement of both levels
========================

Both levels were taken through scan stitching, global placement, repair and
detailed placement at 16 CORDIC iterations, with placed timing at the slow
corner (5% derates, 0.26 ns setup uncertainty, ideal clocks, wire estimates
from placement). The target at this stage was a worst slack no worse than
5% of the period (-0.43 ns).

Bank inputs
-----------

The first placement of the partition missed by 1.10 ns, all on half-cycle
paths into the falling-edge bank-input registers::

    slack    depth  startpoint                   endpoint
    -1.100     3    advance/Q                    g_bank[2].u_bank.memory_write/D
    -0.991     4    advance/Q                    g_bank[2].u_bank.memory_enable/D
    -0.345     4    u_scheduler.request_read[3]  g_bank[1].u_bank.memory_write/D

The bank commands were decoded from the pipeline's advance register, which
also enables every stage's clock gate, and through a select on the fill
bank. Four copies of the advance register now drive only the bank commands,
and each bank decides its own fill write. The bank-command paths then had
+1.45 ns or more, and the placed netlist was proved equal to the RTL.

Scan data in functional timing
------------------------------

The next placement showed -1.558 ns from ``scan_in`` to the scan-data pin
of each chain's first flop, which launches on the falling edge. The kit's
scan flops check scan-data setup whatever ``scan_en`` holds. The
constraints cut setup from ``scan_in`` in functional timing, because the
equivalence check with ``scan_en`` at 0 proves that ``scan_in`` reaches no
register there, but the placement script had read them before the chains
existed. It now reads them again after stitching.

Result
------

.. list-table::
   :header-rows: 1

   * - level
     - WNS (ns)
     - TNS (ns)
     - utilization
     - global-route overflow (edges)
   * - ``segment_correlator``
     - -0.307
     - -0.307
     - 55% (52% at the floorplan)
     - 15, Metal4
   * - ``scan_correlator``
     - +0.507
     - 0
     - 82% with the partitions as macros
     - 27

The partition's worst path is now the first update stage, from the
capture's bank tags through the bank-to-row and lane selects, the counts of
recent hits and their compare to the chosen history (23 levels). It is
within the stage's target, and it is the first candidate for the clock-tree
stage's useful skew or an RTL split of the count. The top's worst paths are
the partitions' scan outputs on their way to the west edge.

Repair still chose some drive-1 buffers, which the kit update bans. The
layout flow's repair must get the same cells barred as synthesis.

Not run at this stage: hold, the fast corner, the clock tree, and routing.
