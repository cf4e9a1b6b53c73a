Detection blanking sector
=========================

Release 1.1 adds a sector of azimuth in which the top reports no detection
(the interface specification, section Detection blanking sector). The
change is a functional ECO on the top's kit-update ECO database. The
partition does not change.

.. list-table::
   :header-rows: 1

   * - patch
     - what it changes
   * - ``rtl.patch``
     - ``config_registers.sv``: register ``BLANK_SECTOR`` at 0x34 with its
       byte strobes and read-back, ``ID`` 0x50534332.
       ``output_merge.sv``: the compare, the row flag and the detect mask
       at the scan-converter output buffer's input.
       ``scan_correlator.sv``: the 23 register bits from one to the other.
   * - ``model.patch``
     - ``psc_model.py``: the rule, the register, the new ``ID`` and the
       masked converter beats, with the register value at each row's
       output start given per row. ``test_psc_model.py``: its unit tests.
       ``make_cases.py``: writes ``tests/cases/blanking.txt``.
   * - ``cases.patch``
     - ``tests/cases/blanking.txt``, the rule's vectors as the patched
       generator writes them.
   * - ``bench.patch``
     - ``tb/``: the top bench's blanking runs, its own copy of the rule
       checked against the vectors, and the new ``ID``. ``design.json``:
       the new runs.
   * - ``bench_det_reset.patch``
     - ``tb/scan_correlator_tb.sv``: two detector resets with a sector
       enabled, at the end of the run ``blank_reset``, because the bench
       already has the twelve runs that sign-off allows. One reset comes in
       the middle of a row while the blanked row ahead leaves the port. The
       other comes behind a stalled converter, and the output start of a row
       that had already started falls inside it. Every converter beat is
       checked against the model, and the bench also checks that
       ``BLANK_SECTOR`` and each row's decision are kept and that the
       complete row that had not started is dropped.

``make blanking-sources`` applies the patches in name order to a copy of
``rtl/``, ``model/``, ``tb/``, ``tests/`` and ``design.json`` in
``build/sector_blanking/``, and points the copy's design description at the
copied files. ``make synth-scan_correlator_blanking`` synthesizes the top
from the copy, and ``make blanking-scan_correlator`` takes the patch of that
netlist into the routed database (``flow/scan_correlator/blanking.tcl``).
Sign-off runs the configuration ``signoff/scan_correlator_blanking.toml``.

A patch is made with ``diff -ruN`` from a pristine copy (``a/``) to the
changed one (``b/``), so that ``patch -p1`` applies it from the project
root.
