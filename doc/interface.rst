Interface of the polar scan correlator
======================================

The correlator takes the detector's amplitude stream for one radar scan,
finds for each azimuth-range cell the matching cell of the prior scan after
ownship translation and heading change, updates that cell's hit history and
amplitude average, and tells the scan converter which cells hold a
detection. The prior scan's state lives in external memory and is streamed
in and out through the memory-controller ports. This note defines every
port and register of the top level ``scan_correlator`` and of the partition
``segment_correlator``, fully enough to verify the block from.

A scan has 2,048 azimuth rows (row 0 to 2047, one turn) and 1,024 range
cells (range 0 to 1023). The four partitions each own one segment of 256
range cells: segment ``p`` holds ranges ``256p`` to ``256p + 255``.

Data formats
------------

.. list-table::
   :header-rows: 1

   * - item
     - width
     - layout
   * - cell state
     - 16
     - hit history in [15:8] (bit 8 is the newest scan), amplitude average in [7:0]
   * - detector beat
     - 32
     - four consecutive range cells of 8-bit amplitude, lowest range in [7:0]
   * - memory word (fill, writeback)
     - 64
     - states of four consecutive range cells of one row, lowest range in [15:0]
   * - scan-converter beat
     - 36
     - for range index ``r`` within the segment, four fields ``{detect, average}`` of 9 bits,
       segment 0 (range ``r``) in [8:0] up to segment 3 (range ``768 + r``) in [35:27]

Memory words are numbered by range: word ``w`` holds ranges ``4w`` to
``4w + 3``. A row has 256 words. On both memory streams a row's words travel
in segment-interleaved order: beat ``k`` (0 to 255) carries word
``64 * (k mod 4) + (k div 4)``, so the order is 0, 64, 128, 192, 1, 65, and
so on.

Every stream port uses valid and ready. A transfer takes place in a cycle in
which both are high. Once valid is high, the sender holds valid and the
payload until the transfer. The AXI4-Lite port follows the AXI4-Lite rules.

Correlation function
--------------------

This section is the bit-exact definition that the reference model and the
RTL implement. All values are two's-complement integers. ``>>>`` is an
arithmetic shift right (rounding towards minus infinity), and widths wrap.

Motion settings
~~~~~~~~~~~~~~~

Each scan uses one set of motion settings:

* translation ``tx``, ``ty``: signed 16 bits, range cells with 8 fraction bits;
* heading offset ``h``: signed 16 bits, azimuth rows with 8 fraction bits.

The cell at row ``a`` and range ``r`` lies at ``(r cos t, r sin t)`` with
``t = 2 pi a / 2048``. In the prior scan it lies at ``X = r cos t + tx``,
``Y = r sin t + ty``, so its mapped range is ``sqrt(X^2 + Y^2)`` and its
mapped azimuth is ``atan2(Y, X) * 2048 / (2 pi) + h`` rows. The fixed-point
procedure below computes both, and it is what is verified.

Constants
~~~~~~~~~

``N_C`` is ``CORDIC_ITERATIONS`` (12 to 16, 16 as built). Angles are held in
units of 2^-10 row, 21 bits wide, so that they wrap once a turn.

.. list-table::
   :header-rows: 1

   * - name
     - value
   * - ``ATAN[i]``, i = 0 to 17
     - ``round(atan(2^-i) * 2^20 / pi)``: 262144, 154753, 81767, 41506, 20834,
       10427, 5215, 2608, 1304, 652, 326, 163, 81, 41, 20, 10, 5, 3
   * - ``GAIN_TRANSLATION``
     - 39797, that is ``round(2^16 / K)``, with ``K`` the vectoring gain (1.6467602 for every ``N_C`` from 12 to 16)
   * - ``GAIN_ROTATION``
     - 24167, that is ``round(2^16 / (K * K_16))``, with ``K_16`` the gain of the 16-step rotation

Row descriptor (top)
~~~~~~~~~~~~~~~~~~~~

For each row ``a`` the top computes the descriptor that its four partitions
receive with the row's first cell.

*Sine and cosine.* With ``q = a[10:9]`` and ``z = a[8:0] * 1024``, start
from ``x = GAIN_ROTATION``, ``y = 0`` and run 16 rotation steps,
``i = 0`` to 15::

    if z >= 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
    else:       x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]

Then ``c = (x + 8) >>> 4`` and ``s = (y + 8) >>> 4``, and the quadrant
gives ``(cos, sin)``: ``(c, s)`` for ``q = 0``, ``(-s, c)`` for 1,
``(-c, -s)`` for 2 and ``(s, -c)`` for 3. Both are 13-bit signed values,
about ``2^12 cos t / K`` and ``2^12 sin t / K``.

*Translation.* ``tx_s = (tx * GAIN_TRANSLATION + 2048) >>> 12`` and
``ty_s`` alike, 20-bit signed, about ``2^12 tx / K``.

*Heading and window centre.* The heading ``h`` is passed on unchanged. The
window centre is ``c_row = (a + ((h + 128) >>> 8)) mod 2048``, with
``(h + 128) >>> 8`` formed without wrapping to 16 bits (-128 to 128), the row
that a cell maps to without translation, to within rounding.

Partition pipeline
~~~~~~~~~~~~~~~~~~

Partition ``p`` (its ``segment`` input) receives the cells of a row in
range order, ``k = 0`` to 255, at range ``r = 256p + k``.

*x/y generator.* ``x = r * cos + tx_s`` and ``y = r * sin + ty_s``, exactly,
in 24 bits.

*Quadrant pre-rotation.* ``z = h * 4`` in 21 bits. If ``x < 0``, then
``x, y = -x, -y`` and ``z = z + 2^20``.

*Vectoring CORDIC,* ``i = 0`` to ``N_C - 1``::

    if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
    else:       x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]

*Mapping.* Mapped range ``rho = (x + 2048) >>> 12`` (0 to about 1,210) and
mapped row ``m = ((z + 512) >>> 10) mod 2048``.

*Window test.* ``d = (m - c_row) mod 2048``, read as a signed 11-bit value.
The cell is correlated when all of these hold:

* ``r >= min_range``;
* ``rho <= 1023``;
* ``-11 <= d <= 11``, so that rows ``m - 1`` to ``m + 1`` lie in the 25
  window rows ``c_row - 12`` to ``c_row + 12``;
* ``256p - 8 <= rho <= 256p + 263``, the segment and its two guards.

A cell with ``r < min_range`` is *inside the minimum range*, whatever its
mapping. A cell that passes the first test and fails another is a *window
miss*.

*Prior states.* For a correlated cell the prior states ``S[e]``,
``e = -1, 0, +1``, are the states of rows ``m + e`` at range ``rho`` in the
prior scan, as held in the window (see the window section). Range cells
below 0 or above 1023 never occur here.

*Update of a correlated cell.* With ``hist[e] = S[e][15:8]`` and
``avg[e] = S[e][7:0]``:

* ``hit = amplitude >= threshold``;
* ``count[e]`` is the number of ones in ``hist[e] & (2^(N-1) - 1)``, the
  newest ``N - 1`` scans;
* the selected history is ``hist[e]`` of the largest ``count[e]``. On a tie
  the centre ``e = 0`` wins, then ``e = -1``, then ``e = +1``;
* ``avg_prior = max(avg[-1], avg[0], avg[+1])``, taken apart from the history;
* new history ``= ((selected << 1) | hit) & 0xFF``;
* new average ``= (3 * avg_prior + amplitude + 2) >> 2``;
* ``detect`` when the number of ones in ``new_history & (2^N - 1)`` is at
  least ``M``.

*Uncorrelated cell.* New history ``= hit``, new average ``= amplitude``,
``detect = hit``. From the metal-only change of release 1.3 on, a cell
inside the minimum range reports
``detect = 0`` (see *Minimum-range detections* below), and a window miss
still reports ``detect = hit``.

The maximum of three whole states would let a neighbour's old hit in bit 7
override the centre's seven recent hits, so the history and the average are
chosen apart.

Window and memory rows
~~~~~~~~~~~~~~~~~~~~~~

The prior state of a row is the state written back for that row one turn
(2,048 rows) earlier. The block numbers rows linearly: each processed row
gets a 12-bit memory row ``L``, with ``L[10:0]`` the azimuth row and
``L[11]`` the turn's parity, which toggles whenever a row's azimuth is lower
than that of the row processed before it and is 0 after a core reset.
Writeback carries ``L``. The prior of window row ``c_row + e`` is memory row
``(L + ((h + 128) >>> 8) + e - 2048) mod 4096``.

A prior row that has not been written back since the last restart (defined
below) holds no state of this block's, so the block uses zero state (history
0, average 0) for it and sends no request for it. With ``n`` the number of
rows processed since the restart, saturating at 4095, the prior of window
row ``c_row + e`` is *written* when ``n + ((h + 128) >>> 8) + e >= 2048``.

A *restart* takes place at the first row after a core reset, and at every
row whose azimuth is not the successor (mod 2048) of the row processed
before it. At a restart ``n`` takes the value of the ``RESTART_ROWS``
register (0 after a configuration reset), and the window is filled anew
before the row starts. Software writes 4095 there when both memory images
hold zero state, for example after the controller has cleared them, so that
the first turn already reads its prior rows from memory.

With ``conv_ready`` high, a row that succeeds the row before it gives its
first converter beat about 45 ``clk_core`` cycles after its last detector
beat. A restart row gives it once its 25 window rows are written, which
takes about 1,800 cycles with ``RESTART_ROWS`` at 0 (68 zero words a row)
and at least 256 cycles for each row fetched from memory. Meanwhile
``det_ready`` holds the detector back once both buffer rows are full.

Settings in force
~~~~~~~~~~~~~~~~~

The core applies one set of settings (motion, M, N, threshold and minimum
range) to a whole row. The set in force is the *committed set* (see the
registers), loaded into the core at every restart and at the first row of
every turn, that is a row whose azimuth is lower than that of the row before
it. When the core starts row 2032 and the commit bit is set, the staging
registers are copied into the committed set and the commit bit clears, so
the new set is in force from the next row 0 (or from an earlier restart),
and the window for that row can be fetched ahead. The copy is made in the
first ``clk_cfg`` cycle in which a read of ``ROW_STATUS`` returns row 2032
as the last row started. A row 2032 that is also a
restart first loads the committed set and then copies, so it runs with the
set from before the copy. A repeated azimuth is a restart with the same
memory row, and not a new turn.

Top level ports
---------------

All ports are synchronous to the clock in the table, and all resets are
active low, asserted asynchronously and released through one synchronizer
per domain.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 115 MHz (125 MHz in the speed grade of release 1.2)
   * - ``clk_cfg``
     - in
     - 1
     -
     - configuration clock, ``clk_core`` divided by two, rising edges aligned
   * - ``clk_det``
     - in
     - 1
     -
     - detector clock, 80 MHz, asynchronous
   * - ``rst_core_n``, ``rst_cfg_n``, ``rst_det_n``
     - in
     - 1
     -
     - resets of the three domains
   * - ``det_valid``, ``det_ready``
     - in, out
     - 1
     - clk_det
     - detector stream handshake
   * - ``det_data``
     - in
     - 32
     - clk_det
     - four amplitudes
   * - ``det_first``
     - in
     - 1
     - clk_det
     - first beat of a row
   * - ``det_row``
     - in
     - 11
     - clk_det
     - azimuth row, valid with ``det_first``
   * - ``cfg_awvalid``, ``cfg_awready``, ``cfg_awaddr[7:0]``, ``cfg_awprot[2:0]``
     - 
     -
     - clk_cfg
     - AXI4-Lite write address (``cfg_awprot`` is ignored)
   * - ``cfg_wvalid``, ``cfg_wready``, ``cfg_wdata[31:0]``, ``cfg_wstrb[3:0]``
     -
     -
     - clk_cfg
     - AXI4-Lite write data
   * - ``cfg_bvalid``, ``cfg_bready``, ``cfg_bresp[1:0]``
     -
     -
     - clk_cfg
     - AXI4-Lite write response
   * - ``cfg_arvalid``, ``cfg_arready``, ``cfg_araddr[7:0]``, ``cfg_arprot[2:0]``
     -
     -
     - clk_cfg
     - AXI4-Lite read address (``cfg_arprot`` is ignored)
   * - ``cfg_rvalid``, ``cfg_rready``, ``cfg_rdata[31:0]``, ``cfg_rresp[1:0]``
     -
     -
     - clk_cfg
     - AXI4-Lite read data
   * - ``fill_req_valid``, ``fill_req_ready``
     - out, in
     - 1
     - clk_core
     - fill request handshake
   * - ``fill_req_row``
     - out
     - 12
     - clk_core
     - memory row requested
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1
     - clk_core
     - fill response handshake
   * - ``fill_data``
     - in
     - 64
     - clk_core
     - memory word
   * - ``fill_row``
     - in
     - 12
     - clk_core
     - memory row that the word answers
   * - ``fill_last``
     - in
     - 1
     - clk_core
     - last word of a row's response
   * - ``fill_idle``
     - in
     - 1
     - clk_core
     - high while the controller has no fill response outstanding
   * - ``wb_valid``, ``wb_ready``
     - out, in
     - 1
     - clk_core
     - writeback handshake
   * - ``wb_data``
     - out
     - 64
     - clk_core
     - memory word
   * - ``wb_row``
     - out
     - 12
     - clk_core
     - memory row ``L``
   * - ``wb_first``, ``wb_last``
     - out
     - 1
     - clk_core
     - first and last word of a row
   * - ``conv_valid``, ``conv_ready``
     - out, in
     - 1
     - clk_core
     - scan-converter handshake
   * - ``conv_data``
     - out
     - 36
     - clk_core
     - four ``{detect, average}`` fields
   * - ``conv_row``
     - out
     - 11
     - clk_core
     - azimuth row
   * - ``conv_last``
     - out
     - 1
     - clk_core
     - last beat of a row
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable; test mode (clock gates open, reset synchronizers bypassed)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24
     -
     - scan chains: [15:0] the partitions' (``4p + j``), [23:16] the top's own

Detector stream
~~~~~~~~~~~~~~~

The detector sends each row as 256 beats, the first with ``det_first`` high
and the row's azimuth on ``det_row``. The top buffers two rows.

* After any reset, and after every flush, the port drops beats
  (``det_ready`` high) until a beat with ``det_first``.
* A beat with ``det_first`` starts a row when a buffer row is free.
  Otherwise ``det_ready`` stays low until the core finishes reading a row.
* Beats 1 to 255 of a row are written in order. Beats after the 256th and
  before the next ``det_first`` are dropped with ``det_ready`` high.
* A ``det_first`` that comes before the 256th beat ends the row early. The
  port holds ``det_ready`` low while the rest of the row is written with
  zero amplitude, one beat a ``clk_det`` cycle, and then takes the waiting
  beat as the first of the next row.
  A reset while a short row is being padded drops that row.
* ``det_ready`` is low during ``rst_det_n``, during ``rst_core_n`` and
  during a flush.

The port takes beats into a two-beat input buffer. After a ``det_first``
that finds no free row or that ends a short row, the port takes that beat
and at most one more before ``det_ready`` falls. The beats taken are kept
and framed as above.

The core reads a row only once all 256 beats are written, and finishes
every row that it has started. The cells of a row are processed in range
order within each segment. The row's azimuth determines its sine, cosine
and window centre.

Fill requests and responses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block requests each prior row that it needs once for each placement
of its window (a restart, a core reset, and a row whose window starts
below the previous row's or beyond the rows already fetched each wait
until the partitions have finished every earlier row, and then fetch the
whole window anew), by
memory row, ahead of need, and never requests a row that it takes as zero
state. It may request the window rows of up to four successors of the last
row processed before they arrive. The
controller answers requests in order, each with the row's 256 words in
segment-interleaved order, every word tagged with ``fill_row``, the last one
with ``fill_last``. At most two requests are outstanding. A response
holds every writeback word that the controller took before it took the
request. The block matches
words to outstanding requests in order and drops any word whose
``fill_row`` differs from the oldest outstanding request's row.

The block takes the words of every request that it has issued whatever
``wb_ready`` and ``conv_ready`` do, so the controller may serve the two
streams one at a time.

After a core reset the block takes and drops every fill word
(``fill_ready`` high) and issues no request until it has sampled
``fill_idle`` high, so that a response to a request from before the reset
can never be taken for a new one. The controller must hold ``fill_idle``
low from the acceptance of a request until the last word of its response
has been taken.

Each word goes to its own segment, and the two words at each segment edge
are also copied into the neighbouring segment's guard. The guards below
range 0 and above range 1023 hold zero state.

Writeback and scan-converter output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each processed row gives 256 writeback words with ``wb_row = L``, in
segment-interleaved order, the first with ``wb_first``, the last with
``wb_last``, and 256 scan-converter beats (``r = 0`` to 255) with
``conv_row`` the azimuth, the last with ``conv_last``. Rows leave in the
order they were processed. A core reset cuts the row in progress, so the
controller can see a row that has ``wb_first`` and no ``wb_last``.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

The AXI4-Lite port runs on ``clk_cfg``. A write is taken when its address
and data are both valid, in one cycle (``cfg_awready`` and ``cfg_wready``
rise together, for one cycle, only once both valids are high), and then answered on the B channel. The next write is taken at the
earliest in the cycle of the previous write's B transfer. Reads are answered one at a time on the R channel. Reads and writes
are independent. Byte strobes are honoured. Every response is OKAY. An
address that is not listed reads as zero and ignores writes, and in every
register the bits outside the listed fields read 0 and ignore writes. A
read returns the value that the register holds in the cycle in which its
address is taken, and a write taken in that cycle or later does not change
it. For ``SCAN_COUNT``, ``ROW_STATUS``, ``MISS_COUNT`` and ``ROW_COUNT``,
which the core updates, that is the value in the second of the cycle's two
``clk_core`` cycles.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x00
     - ``ID``
     - RO
     - [31:0] 0x50534331 in release 1.0, 0x50534332 in releases 1.1 and 1.2 and the spare-cell base of release 1.3, 0x50534333 in the metal-only change of release 1.3 and in releases 1.4 and 1.5
     - 
   * - 0x04
     - ``CONTROL``
     - RW
     - [0] ``COMMIT``: writing 1 sets it, writing 0 leaves it; it clears when the set is copied
     - 0
   * - 0x08
     - ``TRANSLATION_X``
     - RW
     - [15:0] ``tx``, staging
     - 0
   * - 0x0C
     - ``TRANSLATION_Y``
     - RW
     - [15:0] ``ty``, staging
     - 0
   * - 0x10
     - ``HEADING``
     - RW
     - [15:0] ``h``, staging
     - 0
   * - 0x14
     - ``DETECTION``
     - RW
     - [3:0] ``M``, [11:8] ``N``, [23:16] ``threshold``, staging
     - M 2, N 3, threshold 128
   * - 0x18
     - ``MIN_RANGE``
     - RW
     - [9:0] ``min_range``, staging
     - 16
   * - 0x1C
     - ``COMMIT_STATUS``
     - RO
     - [15:0] ``SCAN_COUNT + 1`` at the last copy, the turn from which the copied set applies; [31] a set has been copied since the configuration reset; a core reset leaves it unchanged
     - 0
   * - 0x20
     - ``SCAN_COUNT``
     - RO
     - [15:0] turns started since the core reset (rows whose azimuth is lower than the previous row's), wrapping
     - 0
   * - 0x24
     - ``ROW_STATUS``
     - RO
     - [11:0] memory row ``L`` of the last row started; [31] a row has started since the core reset
     - 0
   * - 0x28
     - ``MISS_COUNT``
     - RO
     - [31:0] window-miss cells since the core reset, saturating
     - 0
   * - 0x2C
     - ``ROW_COUNT``
     - RO
     - [31:0] rows completed since the core reset, wrapping; a row counts one ``clk_core`` cycle after its last converter beat and last writeback word have both entered their ports' two-entry output buffers
     - 0
   * - 0x30
     - ``RESTART_ROWS``
     - RW
     - [11:0] the row count ``n`` loaded at a restart; not part of the committed set
     - 0
   * - 0x34
     - ``BLANK_SECTOR``
     - RW
     - [10:0] ``FIRST_ROW``, [26:16] ``LAST_ROW``, [31] ``ENABLE``; in every top from release 1.1 on, not part of the staging or committed set
     - 0

``M`` is written as 0 to 8, and a larger value reads back as 8. ``N`` is
written as 1 to 8, and 0 reads back as 1 and a larger value as 8. The
registers 0x08 to 0x18 are the staging set. The committed set (motion, M,
N, threshold, minimum range) is not readable. It is reset only by
``rst_cfg_n``, to the staging set's reset values. A write to a staging
register that is taken in the same ``clk_cfg`` cycle as the copy is not
part of the copied set. A write of ``COMMIT`` in that cycle sets the bit
again for the next copy.

Detection blanking sector
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds a sector of azimuth in which the block reports no
detection, such as the arc that the ship's own mast shadows. Every top
from release 1.1 on has it, starting with the layout after the blanking
change (sign-off configuration ``scan_correlator_blanking``). In the layouts of
release 1.0, the original and the kit-update ECO, address 0x34 reads 0 and
ignores writes, and ``ID`` reads 0x50534331. The partition is the same in
both releases.

A row of azimuth ``a`` is *blanked* when ``ENABLE`` is set and::

    (a - FIRST_ROW) mod 2048 <= (LAST_ROW - FIRST_ROW) mod 2048

So ``FIRST_ROW == LAST_ROW`` blanks one row, a sector with ``FIRST_ROW``
above ``LAST_ROW`` runs through row 0 (2040 to 7 blanks rows 2040 to 2047
and 0 to 7), and ``FIRST_ROW == (LAST_ROW + 1) mod 2048`` blanks every row.
With ``ENABLE`` clear no row is blanked, whatever the two fields hold.

In a blanked row, each of the 256 beats on the scan-converter port carries
its four ``detect`` bits (``conv_data`` bits 8, 17, 26 and 35) at 0. All
else is as for a row that is not blanked: the averages, ``conv_row``,
``conv_last`` and the handshake, the writeback words and the state update
behind them, the fill requests, ``MISS_COUNT`` and ``ROW_COUNT``. Throughput
and latency do not change.

``BLANK_SECTOR`` is written like the other registers, byte by byte: byte 0
holds ``FIRST_ROW[7:0]``, byte 1 ``FIRST_ROW[10:8]``, byte 2
``LAST_ROW[7:0]``, and byte 3 ``LAST_ROW[10:8]`` and ``ENABLE``. The
register is not part of the staging set, so it applies
without ``COMMIT`` and is not copied at row 2032.

A row is blanked whole or not at all. The decision is taken at the row's
*output start*, the ``clk_core`` cycle in which the scan-converter port's
two-entry output buffer takes the row's beat 0, from the value that the
register holds in that cycle. The output start comes after the row start
that ``ROW_STATUS`` shows, by at least the partitions' latency and by
thousands of cycles while ``conv_ready`` holds the port back, during which
``ROW_STATUS`` can already show the next row. ``ROW_STATUS`` does not mark
the output start. At the port it is seen as
follows. If in the output start cycle ``conv_valid`` was low or
``conv_ready`` was high, beat 0 is on the port from the next cycle. Otherwise
beat 0 waits in the buffer's second entry and comes out in the cycle after
the transfer of the beat ahead of it. The buffer takes a beat only while its
second entry is empty, so with ``conv_ready`` held high the output start is
the cycle just before beat 0 first shows.

A write to ``BLANK_SECTOR`` is taken in the ``clk_cfg`` cycle in which
``cfg_awvalid``, ``cfg_wvalid`` and ``cfg_awready`` are high, and the
register holds the new value from the rising ``clk_cfg`` edge that ends
that cycle. A row whose output start lies in a ``clk_core`` cycle that
begins at or after that edge is decided by the new value. A row whose
output start lies in an earlier ``clk_core`` cycle, the two ``clk_core``
cycles of the write's own ``clk_cfg`` cycle included, is decided by the old
value. A write with some byte strobes low keeps the other bytes, so the
value in force is the mix of new and kept bytes.

Resets act on the sector as follows.

* ``rst_cfg_n`` alone clears the register. The reset is asserted
  asynchronously, and the register's bits clear on ``clk_cfg`` edges, so
  until the second rising ``clk_cfg`` edge after the assertion the register
  can hold old and cleared bits together. A row whose output start lies in
  a ``clk_core`` cycle from the one in which ``rst_cfg_n`` falls to the one
  that ends at that second edge may be blanked or not (still whole). Rows
  whose output start comes later, until the register is written again, are
  not blanked. A row
  whose output start came before keeps its decision, on every beat that
  leaves after the reset too.
* ``rst_core_n`` alone leaves the register unchanged. It empties the output
  buffer and cuts the row in progress, and the first row that reaches the
  port after the reset is decided afresh at its own output start.
* ``rst_det_n`` alone leaves the register and the decisions unchanged.

Minimum-range detections (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.3 a cell inside the minimum range (``r < min_range``) reports
no detection. Its new state is as before (history ``= hit``, average
``= amplitude``), so that its history is ready if ``min_range`` is lowered.
A window miss still reports ``detect = hit``, and a correlated cell is
unchanged. In short, for the cell's ``detect`` bit:

.. list-table::
   :header-rows: 1

   * - cell
     - ``detect`` up to the spare-cell base of release 1.3
     - ``detect`` from the metal-only change of release 1.3 on
   * - correlated
     - M-of-N test
     - M-of-N test
   * - window miss
     - ``hit``
     - ``hit``
   * - inside the minimum range
     - ``hit``
     - 0

The rule holds at both levels: at the partition's ``state_detect`` and at
the scan-converter port's four ``detect`` bits. A row's ``min_range`` is
the committed set's value that the row was started with, as for the window
test, so a ``min_range`` changed through ``COMMIT`` applies from the first
row that the new set starts. With ``min_range`` at 0 no cell is inside the
minimum range and the rule changes nothing. ``state_missed``, the
writeback words, ``MISS_COUNT``, the fill requests, throughput and latency
do not change, and a blanked row still reports every ``detect`` bit at 0.

The metal-only layouts of release 1.3 (sign-off configurations
``segment_correlator_metal`` and ``scan_correlator_metal``) and every later
release have the rule, and there ``ID`` reads 0x50534333. The spare-cell
base of release 1.3 and every earlier layout keep the rule of release 1.1
and their ``ID``. In the low-power implementation of release 1.4
(``segment_correlator_lp`` and ``scan_correlator_lp``) and the area-recovery
layouts of release 1.5 (``segment_correlator_compact`` and
``scan_correlator_compact``) every port behaves as in release 1.3 in every
cycle.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``rst_det_n`` alone
     - Empties the detector buffer. The core finishes the row that it is
       reading, and the write side restarts at the buffer row after it, so
       the flush does not wait for that row. Rows that are complete but not
       started are dropped. A row has started once ``ROW_STATUS`` shows it. The
       detector port drops beats until a ``det_first`` after the flush. The
       next row processed is a restart unless it is the successor of the
       last row processed.
   * - ``rst_core_n`` alone
     - Resets the core and the four partitions and empties the detector
       buffer. Every output stream stops at once (``wb_valid``,
       ``conv_valid`` and ``fill_req_valid`` low) and a cut row is not
       completed. The fill port drains as described above. The core loads
       the committed set again and restarts at the first complete row
       written after the flush. With ``RESTART_ROWS`` at 0, every prior row
       is then taken as zero state until it has been written again.
   * - ``rst_cfg_n`` alone
     - Returns every register to its reset value, the committed set,
       ``COMMIT`` and ``BLANK_SECTOR`` included, except ``SCAN_COUNT``,
       ``ROW_STATUS``, ``MISS_COUNT`` and ``ROW_COUNT``, which only
       ``rst_core_n`` clears. It ends any AXI transaction in progress without
       a response. The core keeps the set in force until the next
       restart or turn, and then loads the committed set's reset values.

While a domain is in reset, none of its ports accepts a transfer:
``det_ready``, the AXI ready signals, ``fill_ready`` and ``fill_req_valid``,
``wb_valid`` and ``conv_valid`` are low. The flush that a detector or core
reset starts ends within 16 cycles of each clock after the later of the two
resets is released, and until then ``det_ready`` is low. ``det_ready`` is
high again at most 16 ``clk_det`` cycles after that release.

Partition ports
---------------

Every partition port is on its north edge and is registered inside the
partition. All are synchronous to ``clk_core``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     - clock; reset, already synchronized at the top
   * - ``segment``
     - in
     - 2
     - segment index, tied at the top
   * - ``cell_valid``, ``cell_ready``
     - in, out
     - 1
     - cell stream handshake
   * - ``cell_amplitude``
     - in
     - 8
     - the cell's amplitude
   * - ``cell_first``
     - in
     - 1
     - first cell (``k = 0``) of a row, which carries the row descriptor
   * - ``row_cos``, ``row_sin``
     - in
     - 13
     - the row's cosine and sine, signed
   * - ``row_tx``, ``row_ty``
     - in
     - 20
     - scaled translation ``tx_s``, ``ty_s``, signed
   * - ``row_heading``
     - in
     - 16
     - heading offset ``h``, signed
   * - ``row_centre``
     - in
     - 11
     - window centre ``c_row``
   * - ``row_centre_slot``
     - in
     - 5
     - bank slot (0 to 27) that holds the window centre row
   * - ``row_fill_count``
     - in
     - 6
     - fill rows (mod 64) that must be written into the banks before the row's first cell is taken
   * - ``param_m``, ``param_n``
     - in
     - 4
     - M and N, as the register holds them
   * - ``param_threshold``
     - in
     - 8
     - hit threshold
   * - ``param_min_range``
     - in
     - 10
     - minimum range
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1
     - fill stream handshake
   * - ``fill_data``
     - in
     - 64
     - window word
   * - ``fill_last``
     - in
     - 1
     - 68th word of a window row
   * - ``state_valid``, ``state_ready``
     - out, in
     - 1
     - result stream handshake
   * - ``state_data``
     - out
     - 16
     - the cell's new state
   * - ``state_detect``
     - out
     - 1
     - detection
   * - ``state_missed``
     - out
     - 1
     - the cell was a window miss
   * - ``state_last``
     - out
     - 1
     - last cell (``k = 255``) of a row
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable; test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains

The row descriptor and the ``param_*`` inputs are sampled with the accepted
first cell of each row and apply to that row's 256 cells alone. While
``rst_core_n`` is asserted, ``cell_ready``, ``fill_ready``,
``state_valid`` and ``state_last`` are low. The reset acts asynchronously,
so a pulse that is asserted and released between two clock edges resets the
partition as a longer one does. A row has
exactly 256 cells, and the next row's first cell follows its last. Results
leave in cell order, one for each cell.

Window banks
~~~~~~~~~~~~

The partition holds 28 window rows (slots 0 to 27) of 68 words each, in four
512x64 banks. Slot ``s`` is in bank ``s mod 4`` at addresses
``(s div 4) * 68`` to ``(s div 4) * 68 + 67``. Window word ``i`` of a slot
holds ranges ``256p - 8 + 4i`` to ``256p - 5 + 4i``.

A cell mapped to row ``m = c_row + d`` and range ``rho`` reads word
``i = (rho - 256p + 8) >> 2``, lane ``rho mod 4``, of slots
``(row_centre_slot + d + e) mod 28`` for ``e = -1, 0, +1``. Consecutive
slots lie in different banks, so the three reads never meet in one bank.

Fill rows go to slots in ring order: the first after a reset to slot 0, each
next one to the next slot, 27 followed by 0. A fill row is 68 words in the
order of window words 2, 66, 3, 67, 4, 5, ... 63, 64, 0, 65, 1, and its last
word has ``fill_last``. The top forms this order from the interleaved memory
stream, in which the lower guard words of segments 1 to 3 come one beat
before their own words 64 and 65. The partition writes a fill word into its bank in a
cycle in which no cell reads that bank, and counts a fill row as written
once its last word is. It takes a row's first cell (``cell_ready`` high)
only when the count of rows written has reached ``row_fill_count``, that is
when ``(written - row_fill_count) mod 64`` is below 32.

The top keeps the ring. It sends a fill row into slot ``s`` only when no
row that is in the partition, or is waiting to enter it, reads the row that
``s`` held before (a waiting row whose ``row_fill_count`` counts the new
fill row reads the new one), and it gives each row a ``row_fill_count``
that covers the rows that its window needs. A fill word therefore never meets a read of
its own slot, and the order between a fill write and a read of another slot
of the same bank is free.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A cell that meets no stall (``state_ready`` high from the cell's entry to
its exit) leaves at most ``N_C + 9`` cycles after it is taken, that
is 23 at 14 iterations and 25 at the 16 built, measured from the cycle in which ``cell_valid`` and
``cell_ready`` are high to the first cycle in which its ``state_valid`` is
high. The partition takes one cell a cycle while its window is filled ahead
and ``state_ready`` stays high.

A cell whose window word is already captured reads no bank, so where the
mapping moves by at most one window word a cell the bank that a fill row
goes to is free in at least three cycles of four. Under that condition, and
with ``state_ready`` high, a fill row whose words are offered in every cycle
is taken within 100 cycles of its first offer (68 words in 91 cycles, and
room for words still buffered from the row before).
