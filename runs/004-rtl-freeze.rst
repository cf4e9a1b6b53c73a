RTL freeze and outline
======================

The RTL is frozen at commit 08f60bd, the last change to ``rtl/``: the
partition's row-end flag reset, which the four-state reset simulation asked
for. After the freeze an RTL change needs a reason from a report, a review
or a failing test. Both levels were laid out from this RTL.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - aspect
     - placed cells
   * - ``segment_correlator``
     - 1043.52 x 1557.36
     - 1028.16 x 1542.24
     - 1:1.49
     - 14,626
   * - ``scan_correlator``
     - 4369.92 x 1973.16
     - 4354.56 x 1958.04
     - 2.21:1
     - 22,275 of its own

The block's die area is 8.62 mm2. The four partitions bring 58,504 placed
cells, so the block holds 80,779 against the 78,000 planned. The figures
come from the sign-off runs' placement check (``runs/003-partition-signoff.rst``
and the top's run). The outline of each level joins its limits from here on.
