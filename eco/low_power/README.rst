Power recovery
==============

Release 1.4 is the 115 MHz product of release 1.3 at lower power, with the
same function, ``ID``, clock, outline and pins (the plan, section Power
recovery (release 1.4)). Storage is clocked only when it loads. The patch
changes how registers are clocked and nothing else, so every port behaves
as in release 1.3 in every cycle. Every new gate is ``clock_gate``, which
test mode holds open for shift and capture. The patch applies after every
patch of ``eco/sector_blanking/`` and ``eco/min_range_detect/``, and needs
no model, case or bench patch.

.. list-table::
   :header-rows: 1

   * - level
     - file
     - what is gated, and by what
   * - partition
     - ``bank_ram.sv``
     - ``memory_address`` by a read or write, ``memory_data`` by a write,
       each gate on the inverted clock that feeds the falling-edge
       registers. ``memory_enable``, ``memory_read`` and ``memory_write``
       stay ungated.
   * - partition
     - ``segment_cordic.sv``, ``segment_cordic_stage.sv``
     - The cell fields leave the 15 stage registers for a ring of 16
       entries, each written by its own gate when a valid cell enters and
       read 15 advances later.
   * - partition
     - ``segment_scheduler.sv``
     - The tag addresses by a correlated cell's advance, and the fill
       position and slot moved onto the existing fill gate.
   * - top
     - ``stream_fifo.sv``, ``fill_distributor.sv``
     - The fill queues become pointer FIFOs with one gate for each entry,
       enabled by its write select.
   * - top
     - ``state_buffer.sv``, ``output_merge.sv``, ``row_records.sv``
     - One gate for each buffer entry and row record, enabled by its write
       select, and the row count by its retire strobe.
   * - top
     - ``row_control.sv``
     - Row setup, window and placement registers by the state or strobe
       that loads them.
   * - top
     - ``config_registers.sv``
     - ``BLANK_SECTOR`` and the commit status by their write or copy strobe
       or the synchronized configuration reset, because they take that
       reset on a clock edge.
   * - top
     - ``scan_correlator.sv``
     - ``test_mode`` to the units that gained gates.

Each new enable has a simulation-only check beside it (``ifndef
SYNTHESIS``): an ungated copy of the gated registers, or of the shifting
queue it replaced, and an assertion that every value read from a gated
register equals the copy's. The bank check was seen to fire on a copy whose
gate sat on the rising-edge clock, the ring check on a copy whose read
pointer was one entry off, and the configuration check on a copy whose
``BLANK_SECTOR`` gate ignored the reset.

Where a queue or the ring is empty, its output now shows another stale word
than release 1.3's. That word reaches no port, which the lockstep
comparison (``scripts/lockstep.py``) checks at the ports of both levels in
every bench run.

``make low-power-sources`` applies the patches in name order to a copy of
``rtl/``, ``model/``, ``tb/``, ``tests/``, ``designs/`` and
``design.json`` in ``build/low_power/``, and points the copy's design
descriptions at the copied files. ``make synth-segment_correlator_lp`` and
``make synth-scan_correlator_lp`` synthesize both levels from the copy, and
``make lp-segment_correlator`` and ``make lp-scan_correlator`` lay them out
(the layout flow notes, section Power recovery).
