Minimum-range detections
========================

Release 1.3 makes a cell inside the minimum range report no detection (the
interface specification, section Minimum-range detections). The change is
made in metal only, with spare cells of the release 1.3 spare base, at both
levels: the partition's update unit and the top's ``ID``. The patches apply
after every patch of ``eco/sector_blanking/``.

.. list-table::
   :header-rows: 1

   * - patch
     - what it changes
   * - ``rtl.patch``
     - ``segment_update.sv``: the uncorrelated branch of the detect select
       takes ``hit`` and the window-miss flag. ``config_registers.sv``:
       ``ID`` 0x50534333.
   * - ``model.patch``
     - ``psc_model.py``: the rule and the new ``ID``. ``test_psc_model.py``:
       its unit tests.
   * - ``cases.patch``
     - ``make_cases.py`` and ``tests/cases/minimum_range_detect.txt``, the
       rule's vectors for both kinds of uncorrelated cell.
   * - ``bench.patch``
     - ``tb/``: the reference rule, checked against the vectors, and the new
       ``ID``. The partition bench gains two runs ``min_range`` that sweep
       ``min_range`` over 0, 16, 255, 256, 1023 and its own segment's edges,
       with cells inside, correlated and window misses beside the boundary.
       At the top, which already has the twelve runs that sign-off allows,
       run ``motion`` ends with such a sweep through the committed set, and
       both ``backpressure`` runs end with ``MIN_RANGE`` and ``COMMIT``
       written in mid-scan and a later write without ``COMMIT`` that must
       not apply. Every cell and converter beat is checked against the
       reference. ``designs/segment_correlator.json``: the two new runs.

``make min-range-sources`` applies the patches in name order to a copy of
``rtl/``, ``model/``, ``tb/``, ``tests/``, ``designs/`` and ``design.json``
in ``build/min_range_detect/``, and points the copy's design descriptions at
the copied files. ``make synth-segment_correlator_metal`` and
``make synth-scan_correlator_metal`` synthesize both levels from the copy.
The layouts come from the metal-only stage of each level
(``flow/*/metal.tcl``), and sign-off runs the configurations
``signoff/segment_correlator_metal.toml`` and
``signoff/scan_correlator_metal.toml``.

The bench patch was written from the specification by an author other than
the RTL patch's. On a copy with every patch but ``rtl.patch``, every top run
fails on ``ID`` and on detect bits of cells inside the minimum range, and 11
of the 12 partition runs fail on such detect bits (run ``workload`` sees no
cell inside the minimum range).
