Piedmont-CFAR interface
=======================

Piedmont-CFAR decides, for every pixel of a SAR intensity image, whether it
stands out from its surroundings. Each pixel (the cell under test, CUT) is
compared with a threshold formed from the mean and spread of a hollow square
window around it. The block takes 512-pixel range lines on one AXI4-Stream,
returns one decision per pixel on another, and is configured over AHB-Lite.
This document gives what is seen at the ports and registers. Every number that
verification needs is given here once.

The block ``cfar`` is built with ``LANES = 2``, so each stream beat carries
two pixels and the block takes one beat per core cycle. The derivative
``cfar_x1`` is the same block at ``LANES = 1``. It keeps the port widths, the
order, the latency bound and the registers, and takes a beat at most every
other cycle. The section One-lane build gives what differs, and the rest of
this document holds for both. The faster grade ``cfar_1600`` runs ``clk`` at
1.6 GHz, and the section Faster speed grade gives what differs there.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk``
     - in
     - 
     - core clock, 1.41 GHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 
     - fabric clock, 500 MHz, asynchronous to ``clk``
   * - ``ahb_hresetn``
     - in
     - ``hclk``
     - fabric reset, active low, released on an ``hclk`` edge
   * - ``s_axis_tdata[31:0]``
     - in
     - ``clk``
     - two pixels, even column in bits 15:0, odd column in bits 31:16
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - ``clk``
     - input handshake
   * - ``s_axis_tlast``
     - in
     - ``clk``
     - last beat of a line (checked only)
   * - ``s_axis_tuser``
     - in
     - ``clk``
     - first beat of a frame
   * - ``m_axis_tdata[63:0]``
     - out
     - ``clk``
     - two decision words, even column in bits 31:0, odd in bits 63:32
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - ``clk``
     - output handshake
   * - ``m_axis_tlast``
     - out
     - ``clk``
     - beat that holds columns 510 and 511
   * - ``m_axis_tuser``
     - out
     - ``clk``
     - beat that holds row 0, columns 0 and 1, of a frame
   * - ``ahb_*``
     - 
     - ``hclk``
     - AHB-Lite slave: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready`` in;
       ``hreadyout``, ``hrdata[31:0]``, ``hresp`` out
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - 
     - scan shift; ``scan_en`` is held low in functional use

Both streams follow AXI4-Stream: a beat transfers on a rising ``clk`` edge at
which ``tvalid`` and ``tready`` are both high. ``m_axis_tvalid`` and the output
payload do not change while ``m_axis_tvalid`` is high and ``m_axis_tready`` is
low. ``s_axis_tready`` may fall and rise in any cycle. The stream budgets
(320 ps on ``s_axis_*``, 250 ps on ``m_axis_*``) apply in both directions.

Scan chains 0 to 6 hold ``clk`` registers and chain 7 holds ``hclk``
registers. The chains invert (the scan flip-flops have only an inverted
output). The reset synchronizer flip-flops of ``rst_n`` are on no chain.

Image format
------------

A line holds 512 pixels, columns 0 to 511, as 256 beats. Pixels are unsigned
16-bit intensities. A frame is a take of contiguous lines that starts with a
beat whose ``s_axis_tuser`` is high. Its lines are rows 0, 1, 2 and so on.
The host starts a new frame only after a reset, after a flush, after a break
in the data, or to apply a new configuration, because the background sums are
rebuilt from zero at each frame start and the first and last ten rows of every
frame are edge rows.

Decision word
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - threshold T, unsigned 16.8
   * - 24
     - detection flag
   * - 31:25
     - zero

Normal operation
----------------

For the CUT at row r and column c the background window is rows r-10 to r+10
and columns c-10 to c+10, 441 pixels, less the G x G guard square centred on
the CUT (G = 3, 5, 7, 9 or 11). The ring holds N = 441 - G² pixels (432 down
to 320). All arithmetic is on unsigned integer codes.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Quantity
     - Definition
     - Code
   * - S1, S2
     - sums of p and p² over the ring
     - u25, u41
   * - mean
     - ``(S1 * RECIP) >> 10``
     - u17.8, 25 bits
   * - m2
     - ``(S2 * RECIP) >> 10``
     - u33.8, 41 bits
   * - var
     - ``m2 - ((mean * mean) >> 8)``, or 0 where that is negative
     - u33.8, 41 bits
   * - sigma
     - ``isqrt(var)``, the floor of the square root of the code
     - u17.4, 21 bits
   * - index
     - ``clamp(L(sigma) - L(mean) + 96, 0, 63)``; 0 if sigma or mean is 0
     - 0 to 63
   * - scale
     - ``TABLE[index]``
     - u4.12
   * - T
     - ``min(mean + ((scale * sigma) >> 8), 0xFFFFFF)``
     - u16.8, 24 bits
   * - flag
     - ``p * 256 > T`` and ``p > FLOOR``
     - 1 bit

RECIP is the host's reciprocal of N in unsigned 0.18 (``round(2^18 / N)``, 607
to 819 for the legal guards); the block accepts any value up to 1023 and uses
what it is given. L(v) for v > 0 is ``16 * k + f``, where k is the position of
the leading one of v and f is the four bits below it (bits k-1 to k-4, with
missing bits read as zero). Index 32 is a coefficient of variation of one,
because the sigma and mean codes differ by four fraction bits.

Edge pixels never detect and carry T = 0xFFFFFF. A pixel is an edge pixel when
its column is below 10 or above 501, or its row is among the first 10 or the
last 10 rows of its frame. A frame of fewer than 21 rows has only edge pixels.
The ring sums of an interior pixel therefore never reach outside its frame.

Order and latency
-----------------

Every pixel of every line that enters a frame gets exactly one decision, in
input order. Row r is decided once row r+10 has arrived, so the output runs
ten lines behind the input. The decisions for columns 502 to 511 of row r
leave right after columns 500 and 501, without waiting for more input. The
last ten rows of a frame leave while the next frame's first ten lines arrive,
or during a flush.

Latency is counted from the ``clk`` edge at which the beat holding pixel
(r+10, min(c+10, 511)) is transferred on ``s_axis`` to the edge after which the
beat holding the decision for (r, c) is first presented on ``m_axis``, less the
cycles in which the block is stalled by the output. It is at most 40 cycles.
Columns 502 to 511 leave five beats after columns 500 and 501, so the pipeline
must bring columns 500 and 501 to the output within 35 cycles.

With ``m_axis_tready`` high, ``cfar`` takes one beat a cycle from a stream
without gaps and presents one beat a cycle from the first decision of a take
to the last (``cfar_x1`` one every other cycle, see One-lane build). The
output holds two entries: the beat presented on ``m_axis`` and one behind
it. Backpressure on ``m_axis`` stalls the whole pipeline: the
block is stalled in every cycle that starts with both entries full, and
``s_axis_tready`` is low in those cycles. No beat is dropped and no gap is
added between stalls.

Lines that precede the first frame start after a reset or a flush emit
nothing.

Frames, framing errors and flush
--------------------------------

The block keeps its own column and row counts, and ``s_axis_tlast`` is only
checked.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - Outcome
   * - beat with ``tuser`` at column 0
     - new frame, row 0; a committed configuration applies from this beat
   * - beat with ``tuser`` in mid-line
     - the beat is taken and held; the block completes the current line with
       zero pixels, holding ``s_axis_tready`` low for those beats, and the
       held beat then enters as row 0 of a new frame; STATUS.FRAME_ERROR is
       set. The beat is judged as column 0 of the new frame, so its ``tlast``
       must be low.
   * - ``tlast`` high on a beat other than the 256th of a line, or low on the
       256th
     - STATUS.LINE_ERROR is set; counts and data are unchanged
   * - beats before the first ``tuser`` after a core reset or a flush
     - taken (``s_axis_tready`` high) and discarded without a check
   * - CTRL.FLUSH
     - ``s_axis_tready`` falls, the current partial line (if any) is
       completed with zero pixels, and ten lines of zero pixels follow; the
       block then waits for a new frame start

A padded line is a real line. Its 512 decisions are emitted (zero pixels never
detect). The ten flush lines are not emitted, but they release the last ten
rows of the take, so every row of a take leaves once the flush has ended.
STATUS.FLUSH_BUSY is set from the FLUSH write and stays high until the flush
lines have entered the pipeline; the last decisions leave within 40 cycles
after it falls, not counting stalled cycles. A FLUSH written while it is set
is ignored, and FLUSH_BUSY as it stands in the write's last data-phase cycle
decides. A frame start that follows a flush emits nothing for rows before it.
Pad and flush beats stall with the pipeline and need no input.

Input ready after a mid-line frame start or a flush
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``s_axis_tready`` falls in the first cycle after the event and stays low for
the number of cycles below; it rises in the cycle after the last of them.
Only cycles that are not stalled and have ENABLE high at the core count: a
stalled cycle, or one with ENABLE low, holds the count, and the ready is low
in it too. A core reset ends the count (see Resets). c is the beat index (1
to 255) in whose place a mid-line frame start transfers, that is the number
of beats of its line already transferred. P is the number of beats that the
current line of a frame still lacks after every beat transferred up to and
including the cycle in which the flush request reaches the core (0 at a line
boundary and outside a frame). The rules are the same for ``cfar`` and
``cfar_1600``, counted from the cycle in which the beat transfers at the
pins. In ``cfar_x1`` every pad, flush and held beat takes two unstalled
cycles, as a beat from the pins does; when ENABLE is low in the second, that
cycle is not counted and the count is one less. The flush start F takes two
cycles when a beat entered the core in the last unstalled cycle up to and
including the one in which the request reaches it, and one cycle otherwise;
an unstalled cycle with ENABLE low takes no beat.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 36

   * - Event
     - Cycles low
     - Cycles low, ``cfar_x1``
     - First cycle counted, and what the cycles hold
   * - mid-line frame start transfers in place of beat c
     - 257 - c
     - 2(257 - c)
     - the cycle after the transfer; 256 - c pad beats, then the entry of
       the held beat
   * - flush request reaches the core, no frame start held
     - 1 + P + 2560
     - F + 2P + 5120
     - the cycle after the request reaches the core; the flush start, P pad
       beats, then ten flush lines of 256 beats
   * - flush request reaches the core while a held mid-line frame start
       waits, in its transfer cycle or in a later cycle before that of the
       last pad beat
     - 257 - c + 2560
     - 2(257 - c + 2560)
     - the cycle after the frame start's transfer; 256 - c pad beats (the
       flush starts in the cycle of the pad beat after the request), ten
       flush lines, then the entry of the held beat
   * - the same, with the request in the cycle of the last pad beat (in
       ``cfar_x1`` also in the cycle after it)
     - 258 - c + 2560
     - 2(257 - c + 2560) + 1
     - the cycle after the frame start's transfer; 256 - c pad beats, the
       flush start in a cycle of its own, ten flush lines, then the entry of
       the held beat
   * - flush request reaches the core while a flush runs whose own request
       ``ahb_hresetn`` has cleared
     - 2 + 2560, or 1 + 2560 when the cycle after the last flush beat is
       stalled or has ENABLE low
     - 2 + 5120
     - the cycle after the running flush's last flush beat; the cycle in
       which the running flush ends, stalled or not (in ``cfar_x1`` the last
       flush beat's second cycle), the flush start, then ten flush lines

A request that reaches the core before the frame start transfers is an
ordinary flush (the second row): the ready is low from the next cycle, so the
frame start transfers after the flush and starts a frame at column 0. This
holds in stalled cycles too: a request that reaches the core while the output
stalls the block holds the ready low from the next cycle, and the count
starts with the first unstalled cycle.

Registers
---------

The registers are 32 bits wide, on word addresses. Only word transfers
(``hsize`` = 2) are accepted; any other size gets an ERROR response and
changes nothing. A word transfer to an unmapped address reads as zero and
ignores writes, with an OKAY response.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 62

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - CTRL
     - RW
     - bit 0 ENABLE; bit 1 COMMIT, bit 2 SNAPSHOT, bit 3 FLUSH (write 1 to
       request, read as 0)
   * - 0x004
     - STATUS
     - RO, W1C
     - bit 0 COMMIT_PENDING, bit 1 SNAPSHOT_READY, bit 2 FLUSH_BUSY,
       bit 3 SNAPSHOT_BUSY (read only); bit 8 LINE_ERROR, bit 9
       FRAME_ERROR (sticky, write 1 to clear)
   * - 0x008
     - GUARD
     - RW
     - bits 3:0, guard size G, odd 3 to 11
   * - 0x00C
     - RECIP
     - RW
     - bits 17:0, reciprocal of the ring count, unsigned 0.18, at most 1023
   * - 0x010
     - FLOOR
     - RW
     - bits 15:0, intensity floor
   * - 0x014
     - PIXELS
     - RO
     - pixels taken from ``s_axis`` into frames (pad, flush and discarded
       beats are not counted), from the last snapshot. A held mid-line frame
       start is counted when it enters after the pad.
   * - 0x018
     - DETECTIONS
     - RO
     - detection flags transferred on ``m_axis``, from the last snapshot
   * - 0x01C
     - STALLS
     - RO
     - core cycles with the output stall set, from the last snapshot
   * - 0x020
     - ID
     - RO
     - bits 7:0 LANES (2, or 1 in ``cfar_x1``), bits 15:8 guard maximum
       (11), bits 31:16 0x0CFA
   * - 0x024
     - SATURATED
     - RO
     - interior pixels whose decision word carries T = 0xFFFFFF, counted
       when their beat transfers on ``m_axis`` (up to two a beat), from the
       last snapshot; from release 1.2 on
   * - 0x028
     - VERSION
     - RO
     - bits 15:8 major release, bits 7:0 minor release (0x0103 for release
       1.3, and release 1.4 reads the same), other bits zero; from release
       1.3 on
   * - 0x100 to 0x1FC
     - TABLE[0..63]
     - RW
     - bits 15:0, threshold scale, unsigned 4.12; TABLE[i] at 0x100 + 4i

Unused bits read as zero and ignore writes. GUARD, RECIP, FLOOR and TABLE are
not cleared by either reset, so the host writes all of them before its first
commit. CTRL and STATUS clear on ``ahb_hresetn``. PIXELS, DETECTIONS,
STALLS and SATURATED clear on ``ahb_hresetn``; the core counters behind them
clear on ``rst_n`` and wrap at 2^32. A clamped threshold never detects, so
SATURATED tells the host how often the threshold-scale table drives T to its
ceiling. Edge pixels carry T = 0xFFFFFF too and are never counted. Before
release 1.2, 0x024 is unmapped and reads as zero.

VERSION is a constant that no reset and no write changes: a word write to it
ends with OKAY and changes nothing, as for ID. Before release 1.3, 0x028 is
unmapped and reads as zero, so software tells release 1.3 and later from
earlier releases by a non-zero VERSION. ID is the same in every release of
``cfar``.

Transfers
~~~~~~~~~

- A read has no wait state and returns the register's value after every
  earlier write has completed, including a write whose last data-phase cycle
  is the read's address phase.
- Every write has exactly one wait state (``hreadyout`` low in the first
  data-phase cycle). The block registers ``hwdata`` in that cycle and decides
  from the registered copy. A write that is taken then ends with OKAY, and the
  register holds the new value from the next cycle on.
- A refused write gets the two-cycle ERROR response after its wait state and
  changes nothing. A refused read (any size other than a word) gets the
  two-cycle ERROR response with no wait state. Writes are refused when the
  GUARD field (bits 3:0) is not 3, 5, 7, 9 or 11, when the RECIP field
  (bits 17:0) is above 1023, when any of GUARD, RECIP, FLOOR or TABLE is
  written while COMMIT_PENDING is set, and for any transfer size other than
  a word. Unused bits play no part (a GUARD write of 0x13 is taken as 3).
- ``hreadyout`` is high during and after ``ahb_hresetn``, and a transfer in
  the first cycle after its release is served normally.
- IDLE and BUSY transfers, and transfers with ``hsel`` low, get a zero-wait
  OKAY.

Commit
~~~~~~

Writing CTRL.COMMIT hands GUARD, RECIP, FLOOR and TABLE to the core. The core
copies them once the request reaches it, and applies them at the next frame
start that it takes. The applied configuration has reached every stage at
most 40 core cycles after that frame start, not counting stalled cycles. Each
stage switches to the new configuration with the frame-start beat, so
decisions in flight finish with the configuration they started with, and
every pixel of a frame sees one configuration.

COMMIT_PENDING is set from the write until the core's acknowledge has made
its four-phase round trip. The acknowledge rises and crosses to ``hclk``, the
request falls and crosses to ``clk``, and the acknowledge's fall crosses back.
COMMIT_PENDING reads 0 at most 40 core cycles after the frame start that took
the commit, not counting stalled cycles, plus seven ``hclk`` and four ``clk``
cycles, stalled or not. That allows each synchronizer its extra cycle.

- A COMMIT written while COMMIT_PENDING is set is ignored (OKAY).
  COMMIT_PENDING as it stands in the write's last data-phase cycle decides.
- The core takes one commit at a time. Once a frame start has taken a
  commit, that commit completes in every stage even if a fabric reset
  withdraws its request, and it is then not acknowledged. A new request is
  copied only after that, so no stage mixes two commits.
- A mid-line frame start is held while its line is padded and counts as
  taken when it enters after the pad, so it applies a commit whose request
  reached the core before that.
- A frame start taken before the request has reached the core starts with the
  old configuration. Every request of a CTRL write (ENABLE, COMMIT, SNAPSHOT
  and FLUSH) reaches the core within three ``hclk`` and three ``clk`` cycles
  of the write's end, in stalled cycles too, so the host commits while the
  stream is stopped or ENABLE is low and waits 10 ns before it starts the
  frame. A SNAPSHOT or FLUSH whose previous handshake is still closing waits
  for it, and reaches the core within three ``hclk`` and seven ``clk``
  cycles. The bound also holds for a write that clears ENABLE, so it bounds
  how long the core still sees ENABLE after the fabric has dropped it.
- When one CTRL write sets ENABLE (from 0) and COMMIT together, the block
  raises ENABLE towards the core two ``hclk`` cycles after the commit request,
  so the request reaches the core first and the first frame start taken after
  that write applies the commit.
- After a core reset the core's configuration detects nothing (FLOOR reads as
  0xFFFF inside the core, the table as zeros, G = 3, RECIP = 0) until the
  host commits again. A commit that is pending when the core reset starts, or
  that is written during it, completes after the reset.

Snapshot
~~~~~~~~

Writing CTRL.SNAPSHOT copies the four core counters, all from the same core
cycle, into PIXELS, DETECTIONS, STALLS and SATURATED (three counters before
release 1.2, which has no SATURATED). SNAPSHOT_BUSY is set from the write
until the copy is in the registers, and SNAPSHOT_READY is set then and cleared
by the next SNAPSHOT write. With the core out of reset, SNAPSHOT_READY is set
within seven ``hclk`` and eight ``clk`` cycles of the write's end, a
handshake still closing from the previous snapshot included. A SNAPSHOT
written while SNAPSHOT_BUSY is set is ignored, and SNAPSHOT_BUSY as it stands
in the write's last data-phase cycle decides. Counting goes on during a
snapshot. A snapshot requested while the core is in reset completes after it,
with the counts since the reset.

Enable
~~~~~~

CTRL.ENABLE reaches the core through a synchronizer. While it is low the core
takes no beat and generates no pad or flush beat, and all state is held (row
and column counts, the line buffer, counters, configuration). Decisions
already in the pipeline still leave. Setting ENABLE again resumes the stream
where it stopped.

Errors
~~~~~~

LINE_ERROR and FRAME_ERROR are sticky and set on every such event. Each error
kind crosses from the core by a four-phase handshake, so events in
consecutive cycles are recorded, and events during a handshake are recorded
by a second one. An event's bit is set within twelve ``hclk`` and eight
``clk`` cycles of the transfer of its beat, a second handshake included. A
write of 1 clears a bit. When a clear and a new event meet in one cycle, the
bit stays set. A reset of either domain alone never sets an error bit. An
event that is still crossing when either reset starts may or may not be
recorded.

Resets
------

Each reset must be held low for at least 16 ns (eight ``hclk`` cycles, 22
``clk`` cycles), with both clocks running, whether it is asserted alone or
with the other.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - Asserts at once, releases two ``clk`` edges after it rises.
       ``s_axis_tready`` and ``m_axis_tvalid`` are low from the moment it is
       asserted until the release. Decisions in flight, the output buffer,
       the core counters, the core configuration and the row and column
       counts are lost; the block then discards beats until a frame start.
       Fabric registers, CTRL.ENABLE and the error bits are unchanged, and a
       pending commit, snapshot or flush completes after the release. A
       flush that the reset interrupts runs again from its start after the
       release.
   * - ``ahb_hresetn`` alone
     - Clears CTRL (so ENABLE falls, and the core stops taking beats after
       the synchronizer, holding its state), STATUS, the snapshot registers
       and any pending commit, snapshot or flush request (a flush that the
       core has started runs to its end once ENABLE is set again, and
       FLUSH_BUSY reads 0 until FLUSH is written again). A commit that the
       core had already applied at a frame start stays applied; one it had
       not yet applied is dropped, so the host commits again after a fabric
       reset. GUARD, RECIP, FLOOR and TABLE keep their values.
   * - both
     - the union of the two

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - commit request reaches the core in the cycle of a frame-start beat
     - the commit applies at the following frame start
   * - GUARD, RECIP, FLOOR or TABLE write while COMMIT_PENDING
     - ERROR, value unchanged
   * - snapshot while the counters count
     - all four counts from one core cycle (three before release 1.2); a
       snapshot holds every beat transferred before its own cycle (a held
       mid-line frame start once it has entered) and every stalled cycle up
       to and including its own
   * - a saturated interior beat held on ``m_axis`` under backpressure
     - counted once in SATURATED, in the cycle after it transfers, like its
       detection flags in DETECTIONS
   * - write-1-to-clear and a new error event in one cycle
     - the bit stays set
   * - COMMIT, SNAPSHOT and FLUSH in one CTRL write
     - each proceeds on its own; a commit applies at the first frame start
       after the flush
   * - FLUSH while a held mid-line frame start waits to enter (the request
       reaches the core from the frame start's transfer cycle to that of its
       last pad beat, in ``cfar_x1`` to the cycle after it)
     - the pad completes the line, the flush follows, and the held beat then
       enters as the new frame start; FRAME_ERROR is set; the ready follows
       Input ready after a mid-line frame start or a flush
   * - flush request reaches the core while a flush runs whose own request
       a fabric reset has cleared
     - the next flush starts in the cycle after that flush ends, and
       ``s_axis_tready`` stays low between them
   * - commit request reaches the core while a held mid-line frame start
       is being padded
     - the held beat applies the commit when it enters after the pad
   * - fabric reset while a taken commit is still on its way through a
       stalled pipeline, and a new commit right after
     - the taken commit completes unacknowledged; the new one is copied after
       it and applies at the next frame start
   * - a write followed at once by a read of the same register
     - the read returns the written value
   * - right-edge decisions and decisions of the next line at the output
     - never meet: the first five beats of every line decide no pixel

One-lane build
--------------

``cfar_x1`` is this block built with ``LANES = 1``. It has the ports and
port widths, registers, formats, clocks, modes, reset rules and order of
``cfar``, and the same latency bound. A beat still carries two pixels on
each stream, even column in the low half. The table gives what differs.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - ``cfar``
     - ``cfar_x1``
   * - pixels decided a cycle between stalls
     - 2
     - 1
   * - beats taken from ``s_axis``
     - one a cycle
     - at most every other cycle
   * - decided beats presented on ``m_axis``, with ``m_axis_tready`` high
     - one a cycle
     - at most every other cycle
   * - right-edge beats (columns 502 to 511)
     - one a cycle
     - one a cycle
   * - ID bits 7:0
     - 2
     - 1

- ``s_axis_tready`` is low in the first unstalled cycle after each cycle in
  which it was high, whether or not a beat transferred there, so the next
  beat can transfer in the cycle after that at the earliest. A beat offered
  after an idle cycle with the ready high may therefore wait one cycle; this
  never lowers the rate of one pixel a cycle while beats are offered.
- The five right-edge beats leave one a cycle right after the beat of
  columns 500 and 501, as in ``cfar``. Their decisions need no later pixel
  and the next line's first five beats decide none, so they meet nothing.
- After backpressure, a beat held in the second output entry is presented
  in the cycle after the beat ahead of it transfers, so two beats can then
  follow in consecutive cycles.
- Latency is counted as in Order and latency and is at most 40 cycles.
  Every decision released by a beat from the pins leaves 35 cycles after
  that beat's transfer, and the right-edge beats follow one a cycle, the last
  at 40.
- PIXELS adds two for every beat taken into a frame, DETECTIONS counts the
  flags of both pixels of a transferred beat, and SATURATED counts every
  saturated interior pixel of a transferred beat (up to two a beat), as in
  ``cfar``.
- VERSION reads 0x00000103, as in releases 1.3 and 1.4. Software tells the
  two macros apart by ID.

Stalled cycles
~~~~~~~~~~~~~~

A stalled cycle starts with both output entries full, as in ``cfar``, and
``s_axis_tready`` is low in it. In ``cfar_x1`` the ready is also low in the
first unstalled cycle after each transfer, so a low ready alone does not
mark a stall. While ENABLE has reached the core, the core is out of reset,
no pad or flush runs and a beat is offered, each run of cycles with
``s_axis_tready`` low that starts right after a cycle with the ready high
holds exactly one unstalled cycle, and every other cycle with
``s_axis_tready`` low is stalled. STALLS counts the stalled cycles.

Throughput figure
~~~~~~~~~~~~~~~~~

The testbench of ``cfar_x1`` reports throughput on its workload run
(sustained input under random output backpressure) as ``FIGURE
pixels_per_lane_cycle``: the output pixels, two a beat, divided by LANES
times the cycles from the first output beat that transfers to the last, less
the stalled cycles among them. A correct design gives 1.0 at either lane
count, and the run must reach 1.0. Dividing by the cycles with
``m_axis_tready`` high, as the testbench of ``cfar`` does, would not serve at
one lane, because the output is idle every other cycle and a backpressured
cycle then often costs nothing.

Faster speed grade
------------------

``cfar_1600`` is ``cfar`` with ``clk`` at 1.6 GHz (625 ps). It has the ports
and port widths, registers (ID, SATURATED and VERSION read as in release
1.4), formats, order, reset rules and latency bound of ``cfar``, and the same
stream budgets in ps (320 ps on ``s_axis_*``, 250 ps on ``m_axis_*``). The
block registers each ``s_axis`` beat at the pins and decodes it in the next
cycle, so the decisions released by beats from the pins leave one cycle later
than in ``cfar``. Pad, flush and held beats enter in the cycles of ``cfar``,
so the decisions that they release leave as in ``cfar``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - ``cfar``
     - ``cfar_1600``
   * - ``clk``
     - 1.41 GHz
     - 1.6 GHz
   * - latency of columns 500 and 501
     - 34 cycles
     - 35 cycles
   * - latency of the last right-edge beat, the largest
     - 39 cycles
     - 40 cycles, at the bound

- ``s_axis_tready`` follows the rules of ``cfar`` cycle for cycle. It is low
  in stalled cycles, while ENABLE is low, during a core reset, and from the
  cycle after a mid-line frame start transfers, or after a flush request
  reaches the core, for the cycles that Input ready after a mid-line frame
  start or a flush gives, counted as for ``cfar`` from the transfer at the
  pins. Throughput stays one beat a cycle between stalls.
- A frame start meets a commit in the cycle in which it is decoded, the
  first unstalled cycle after it transfers. A commit request that reaches
  the core in the transfer cycle therefore applies at that frame start, and
  one that reaches it in the decode cycle applies at the following frame
  start. The host's rule under Commit is unchanged.
- A snapshot still holds every pixel transferred into a frame up to its own
  cycle, a beat that waits for its decode included, except a held mid-line
  frame start, which is counted when it enters after the pad. It holds every
  stalled cycle up to and including its own.
- A beat's framing errors are found in its decode cycle, and the bound under
  Errors counts from that cycle.
