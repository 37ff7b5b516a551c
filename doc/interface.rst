Interface
=========

bulbul_hr sees three kinds of traffic at its ports: the pixel stream from the
motion-compensation block and its result towards the display back end, the two
refill streams from the frame-store reader, and the AHB-Lite register port on
the fabric clock. This page gives everything that is visible at the ports and
in the registers. The sizes and the derivations behind them are in the plan
(:doc:`plan`).

Ports
-----

Every data input is registered at its pin, and every output comes from a
register. ``clk_pix`` and ``clk_fab`` are asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_pix``
     - in
     - 1
     -
     - pixel clock, 155 MHz (6.45 ns); scan clock in shift mode
   * - ``rst_pix_n``
     - in
     - 1
     - async
     - pixel-domain reset, active low
   * - ``mv_valid``, ``mv_data``
     - in
     - 1, 40
     - clk_pix
     - vector and occlusion word of one pixel
   * - ``ip_valid``, ``ip_data``
     - in
     - 1, 16
     - clk_pix
     - interpolated pixel
   * - ``rf_prev_valid``, ``rf_prev_sof``, ``rf_prev_data``
     - in
     - 1, 1, 64
     - clk_pix
     - refill words of the previous frame
   * - ``rf_prev_ready``
     - out
     - 1
     - clk_pix
     - refill word taken
   * - ``rf_next_valid``, ``rf_next_sof``, ``rf_next_data``, ``rf_next_ready``
     - in, out
     - 1, 1, 64, 1
     - clk_pix
     - refill of the next frame, as for the previous frame
   * - ``px_valid``, ``px_sof``, ``px_eol``, ``px_data``
     - out
     - 1, 1, 1, 16
     - clk_pix
     - output pixel stream
   * - ``clk_fab``
     - in
     - 1
     -
     - fabric clock, 100 MHz (10.0 ns); scan clock in shift mode
   * - ``rst_fab_n``
     - in
     - 1
     - clk_fab
     - fabric-domain reset, active low, asserted asynchronously and released
       synchronously to ``clk_fab``
   * - ``ahb_sel``, ``ahb_addr``, ``ahb_trans``, ``ahb_write``,
       ``ahb_size``, ``ahb_wdata``, ``ahb_ready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - clk_fab
     - AHB-Lite slave inputs (HSEL, HADDR, HTRANS, HWRITE, HSIZE, HWDATA,
       HREADY)
   * - ``ahb_rdata``, ``ahb_readyout``, ``ahb_resp``
     - out
     - 32, 1, 1
     - clk_fab
     - AHB-Lite slave outputs (HRDATA, HREADYOUT, HRESP)
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - scan shift enable and scan mode, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     -
     - scan chain inputs and outputs

Pixel stream
------------

Words
~~~~~

A beat is a cycle in which ``mv_valid`` or ``ip_valid`` is high. The two must
be equal. A beat with only one of them high is dropped: it gives no output
pixel and counts in DROPPED, but when ``mv_valid`` is high its flags still
count for framing.

.. list-table:: ``mv_data``
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``cur_vx``
     - horizontal vector of the pixel's block, signed, in quarter pixels
   * - 15:10
     - ``cur_vy``
     - vertical vector of the block, signed, in quarter lines
   * - 25:16
     - ``prev_vx``
     - horizontal vector of the same block in the previous field
   * - 31:26
     - ``prev_vy``
     - vertical vector of the same block in the previous field
   * - 32
     - ``sof``
     - first pixel of a frame
   * - 33
     - ``eol``
     - last pixel of a line
   * - 34
     - ``occ``
     - pixel lies inside an occlusion band
   * - 35
     - ``side``
     - side of the band on which the background lies (0 left, 1 right)
   * - 39:36
     -
     - reserved, ignored

A vector points from the previous frame to the next frame. The horizontal
range is -128 to +127.75 pixels and the vertical range -8 to +7.75 lines.

``ip_data`` and ``px_data`` carry one 4:2:2 pixel: bits 7:0 are the luma Y and
bits 15:8 the chroma sample of the pixel's column, Cb in an even column and Cr
in an odd one.

Framing
~~~~~~~

A line is exactly 1,024 pixels in consecutive cycles, and its last beat has
``eol``. Gaps fall only between lines. A frame is HEIGHT lines, and its first
beat has ``sof``. Columns count from 0 at the first beat of a line, lines from
0 at the ``sof`` beat. The block of column ``c`` is ``c / 8`` (128 blocks), and
the block row of line ``l`` is ``l / 8``.

Each of these is a framing error, which counts once in FRAMING:

- a cycle without a beat after a beat without ``eol``;
- a beat without ``eol`` at column 1,023, seen at column 1,024;
- ``eol`` at a column other than 1,023;
- ``sof`` at a column other than 0;
- a beat at column 0 without ``sof`` after HEIGHT complete lines;
- ``sof`` after a number of complete lines other than HEIGHT (not after a
  reset or an earlier framing error), which counts and still starts the frame;
- a dropped beat inside a line.

The first error ends the frame, and no error counts while the pixel path waits
for a ``sof``. A ``sof`` at a column other than 0 does not start a frame.

After a framing error, and after a pixel reset, every pixel passes through
until the next ``sof``. When an error is seen at column ``e`` of a line, every
pixel from the first pixel of block ``(e - 1) / 8`` onwards passes through
(rounded towards minus infinity, so an error at column 0 covers the whole
line). A block is therefore processed only when its eight pixels and the first
pixel of the next block arrived without an error. Block 127 needs only its own
eight pixels, so an error at column 0 leaves the line before unchanged.

Pass-through and processing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An output pixel is the input pixel unchanged (pass-through) unless all of
these hold, in which case it is the processed pixel of the next section:

- ENABLE is 1 in the frame's settings;
- ``occ`` is 1 in the pixel's own beat;
- the pixel path is in a frame, after its ``sof``, and no framing error has
  taken effect on the pixel;
- the line is resident in both frames (see Refill streams);
- the pixel's beat was not dropped.

``px_valid`` is high exactly once for every beat that is not dropped, taken
while the pixel domain is out of reset, LATENCY = 32 cycles after the beat was
on the input pins. ``px_sof`` and ``px_eol`` are the beat's flags, delayed
alike. A pixel reset drops ``px_valid`` at once and empties the pipeline.

Every pixel of a frame is processed with the settings taken at that frame's
``sof``, and no pixel of the frame before it uses them.

Processed pixel
~~~~~~~~~~~~~~~

The phase ``a`` is PHASE / 256. For a pixel at line ``l`` and column ``c``,
with ``H`` the frame's HEIGHT and ``b = c / 8``:

1. Candidates. The candidate list of block ``b`` on line ``l`` is, in this
   order:

   ===  =====================================================================
   k    vector
   ===  =====================================================================
   0    ``cur`` of block ``b`` on this line
   1    ``prev`` of block ``b`` on this line
   2    ``cur`` of block ``b - 1`` on this line
   3    ``cur`` of block ``b + 1`` on this line
   4    ``cur`` of block ``b`` in the row above
   5    ``prev`` of block ``b`` in the row above
   6    ``cur`` of block ``b - 1`` in the row above
   7    ``cur`` of block ``b + 1`` in the row above
   ===  =====================================================================

   A block's vectors on a line are those of the beat at its first column
   (``8 b``). The row above is block row ``l / 8 - 1``, whose vectors are
   those of its last line (``8 (l / 8) - 1``). A block outside the slice
   (``b - 1 < 0``, ``b + 1 > 127``) or a row above block row 0 is replaced by
   candidate 0's vector. With ``N_CAND`` below 8 only candidates 0 to
   ``N_CAND - 1`` exist.

2. Offsets. For candidate vector ``(vx, vy)`` in quarter units, with
   ``round(x) = floor((x + 512) / 1024)``::

      dxp = clamp(round(-PHASE * vx), -32, 32)
      dyp = clamp(round(-PHASE * vy), -4, 4)
      dxn = clamp(round((256 - PHASE) * vx), -32, 32)
      dyn = clamp(round((256 - PHASE) * vy), -4, 4)

3. Runs. For ``j`` from -2 to 2, the previous-frame pixel ``P[j]`` is at line
   ``clamp(l + dyp, 0, H - 1)`` and column ``clamp(c + j + dxp, 0, 1023)`` of
   the previous frame, and ``N[j]`` likewise at ``(dyn, dxn)`` in the next
   frame. A fetched pixel carries its own luma and the chroma sample of the
   output pixel's type taken from its own Cb/Cr pair: Cb of its pair when
   ``c`` is even, Cr of its pair when ``c`` is odd.

4. Score. ``sad_k = sum over j of |P[j].y - N[j].y|`` (0 to 1,275), and
   ``score_k = sad_k`` in the base. The final revision adds a chroma term
   (see Final revision).

5. Weight. ``w_k = max(0, BASE - min(15, score_k >> SHIFT)) + (bg_k ? BONUS :
   0)``, from 0 to 30. ``bg_k`` is 1 for candidates 1 and 5, for candidate 2
   when ``side`` is 0 and for candidate 3 when ``side`` is 1.

6. Three-input median. The candidate's value ``m_k`` is the middle one of
   ``P[0]``, ``N[0]`` and the interpolated pixel ``I``, ordered by luma, ties
   broken in the order ``P[0]``, ``N[0]``, ``I``. ``m_k`` carries the luma
   and chroma of the pixel chosen.

7. Weighted median. The candidates are ordered by ``m_k.y``, ties by ``k``.
   With ``W`` the sum of all weights, the output is the first candidate in
   that order whose running sum of weights ``S`` satisfies ``2 S >= W``. With
   every weight 0 that is the first candidate in the order.

Refill streams
--------------

Words
~~~~~

A refill word holds four pixels of one line, Y0 Cb0 Y1 Cr0 Y2 Cb1 Y3 Cr1 from
bit 7:0 upwards. One line is 256 words, pixel ``4 w`` first. A word is taken
in a cycle with ``rf_*_valid`` and ``rf_*_ready`` both high. ``rf_*_sof``
marks the first word of a frame, and is read only with ``rf_*_valid``.

Each stream counts words per line and lines per frame against HEIGHT. A
stream that is ahead counts against the HEIGHT of the pixel stream's current
frame. ``sof``
at any other word than word 0 after HEIGHT lines is a refill framing error
that counts once in RF_PREV_ERRORS or RF_NEXT_ERRORS, and the ``sof`` word
still starts the frame. A word without ``sof`` after HEIGHT complete lines is
also an error. After such an error, and after a reset, words are taken and
discarded until the stream's next ``sof``. The first ``sof`` after a reset is
not an error.

Frame alignment
~~~~~~~~~~~~~~~

Each stream is in one of three relations to the pixel stream's frame.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - Meaning and rule
   * - matched
     - The stream is filling the pixel stream's current frame. A word of
       line ``n`` is taken no earlier than the cycle after pixel line
       ``n - 6`` has been fully fetched.
       When the pixel stream has finished its frame (HEIGHT lines fetched, a
       framing error, or a new ``sof``), every word is taken. Its ``sof`` word
       is held until the pixel stream has finished its frame, and then makes
       the stream ahead.
   * - ahead
     - The stream is filling the frame that the pixel stream will start with
       its next ``sof``. Lines 0 to 5 are taken, and line 6 is held. The
       pixel ``sof`` makes the stream matched. Its ``sof`` word is held.
   * - behind
     - The stream is still in a frame that the pixel stream has left. Every
       word is taken, and the next ``sof`` makes the stream matched.

A hold applies behind the port's two-word buffer, so a held stream may have
taken up to two words beyond the rule, which wait in the buffer until the rule
allows them. A pixel ``sof`` makes a stream that is not ahead behind. After a reset a
stream is behind. Its first ``sof`` makes it matched when the pixel stream has
had a ``sof`` since the reset, and ahead when it has not. A stream is also
held while the write-buffer entry of its next word's bank is full.

Residency
~~~~~~~~~

A refill line counts as written when the last of its words has left the
write buffer for its bank. A word waits in the buffer only in cycles in which
a fetch reads its bank. Line ``l`` of a frame is resident when, at the cycle
its first beat is registered, both streams are matched and lines 0 to
``min(H - 1, l + 4)`` of both frames have been written. A line that is not
resident while the pixel path is in a frame passes through and counts in
UNDERRUN.

Registers
---------

The registers are 32 bits wide at word addresses. Staging registers hold the
values that the next COMMIT sends to the pixel domain. The pixel domain works
with its snapshot of them and returns to the reset values at a pixel reset.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 16 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4842_0100
     - block identifier and revision in bits 7:0 (0x00 base, 0x01 final,
       0x02 metal)
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0001
     - bit 0 ENABLE
   * - 0x008
     - PHASE
     - RW
     - 0x0000_0080
     - bits 7:0 PHASE, the frame phase in 1/256 of a frame period
   * - 0x00C
     - HEIGHT
     - RW
     - 0x0000_0438
     - bits 10:0 HEIGHT, lines per frame (1,080); 0 makes every frame a
       framing error
   * - 0x010
     - WEIGHT
     - RW
     - 0x0000_0468
     - bits 3:0 BASE, 7:4 SHIFT, 11:8 BONUS
   * - 0x014
     - CSCALE
     - RW in the final revision
     - 0
     - bits 3:0 CSCALE in the final revision (see Final revision); reads 0
       and ignores writes in the base
   * - 0x018
     - COMMIT
     - WO, RO
     - 0
     - a write commits the staging registers; reads bit 0 BUSY
   * - 0x01C
     - STATUS
     - RO, W1C
     - 0
     - bit 0 PIX_IN_RESET (live), bit 1 PIX_RESET (sticky, W1C), bit 2
       CANCELLED (sticky, W1C)
   * - 0x020
     - COUNT0
     - RO
     - 0
     - bits 15:0 FRAMING, 31:16 DROPPED
   * - 0x024
     - COUNT1
     - RO
     - 0
     - bits 15:0 RF_PREV_ERRORS, 31:16 RF_NEXT_ERRORS
   * - 0x028
     - COUNT2
     - RO
     - 0
     - bits 15:0 UNDERRUN

Unused bits read 0 and ignore writes. Every other address in the 4 KB window
reads 0 and ignores writes, with an OKAY response.

Bus rules
~~~~~~~~~

A transfer is taken when ``ahb_sel``, ``ahb_trans[1]`` and ``ahb_ready`` are
high. The slave inserts no wait state on OKAY. A transfer with ``ahb_size``
other than word (2), or with ``ahb_addr[1:0]`` not 0, gets the two-cycle ERROR
response and changes nothing: in the first data-phase cycle ``ahb_readyout``
is 0 and ``ahb_resp`` 1, in the second both are 1. Read data is valid in the
data phase of an OKAY read and 0 otherwise. A write takes effect at the end of
its data phase. A read of a register in the data phase of a write to it
returns the old value.

COMMIT and the snapshot
~~~~~~~~~~~~~~~~~~~~~~~

A write to COMMIT is decided in its address phase. It is refused with ERROR
when BUSY is 1 or PIX_IN_RESET is 1. Otherwise its data phase copies the
staging registers into the hold register and raises the request, and BUSY
reads 1 from the next cycle, also in a read of COMMIT in that COMMIT's data
phase. The written data are ignored.

The pixel domain takes the hold register at the first ``sof`` at which it sees
the request, and that frame is the first to use it. It then acknowledges, and
BUSY returns to 0 once request and acknowledge are both low again, at the
latest five ``clk_fab`` edges after the edge at which the fabric sees the
acknowledge. A COMMIT
is pending from its data phase until the fabric sees the acknowledge, at the
second ``clk_fab`` edge after the ``sof`` that took it. A pixel reset cancels a
pending COMMIT: BUSY returns to 0 and CANCELLED is set (section Resets gives
every case). The hold register has no reset and changes only when a COMMIT is
accepted.

A fabric reset returns the fabric registers to their reset values and drops
the request. The pixel domain keeps its snapshot. A ``sof`` that the pixel
domain registers up to two ``clk_pix`` edges after ``rst_fab_n`` falls can
still take the request that the reset drops. A pixel reset returns the
snapshot to the reset values, so a new COMMIT is needed to restore the
programmed settings.

Status and counters
~~~~~~~~~~~~~~~~~~~

PIX_IN_RESET follows the pixel domain's reset through a synchronizer.
PIX_RESET is set while PIX_IN_RESET is 1 and is cleared by writing 1, and set
wins over a clear in the same cycle. CANCELLED behaves alike.

The counters count in the pixel domain, saturate at 0xFFFF, are cleared by a
pixel reset and are returned to the fabric domain by a handshake of their own
that runs without pause. A counter read reflects the pixel domain's value of
at most 40 fabric cycles earlier. A fabric reset clears the fabric copies
until the next return.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - a refill write and a fetch read on one bank in one cycle
     - the fetch reads; the write waits in its bank's write-buffer entry
   * - two refill words for one bank while its entry is full
     - the stream is held until the entry drains
   * - both refill streams in one cycle
     - independent: each frame has its own banks and buffer
   * - COMMIT accepted in the same ``clk_pix`` cycle as a ``sof``
     - the frame uses the new settings if the synchronized request is 1 at the
       ``clk_pix`` edge at which the pixel domain takes the COMMIT, one edge
       after the pin register takes the ``sof`` beat, else the next frame does
   * - a second COMMIT while BUSY
     - ERROR, nothing changes
   * - COMMIT while PIX_IN_RESET
     - ERROR, nothing changes
   * - hardware sets PIX_RESET or CANCELLED in the cycle software clears it
     - the bit stays set
   * - a staging write and COMMIT in back-to-back transfers
     - the COMMIT copies the written value
   * - an access of byte or halfword size
     - ERROR, nothing changes
   * - an access to an unmapped address
     - OKAY, reads 0, writes are ignored
   * - a transfer in the first ``clk_fab`` cycle after ``rst_fab_n`` rises
     - taken and served normally
   * - a pixel beat or refill word in the first ``clk_pix`` cycle after the
       pixel domain leaves reset
     - the pixel beat gives a pass-through pixel; ``rf_*_ready`` rises one
       cycle later, and refill words are then taken and discarded until
       ``sof``
   * - a pixel beat or refill word while the pixel domain is in reset
     - dropped; ``rf_*_ready`` is 0, no pixel comes out

Resets
------

Each domain has its own reset, asserted asynchronously. ``rst_fab_n`` is
released synchronously to ``clk_fab`` by the system and must stay low for at
least four ``clk_fab`` cycles, so that the pixel side of both handshakes sees
it and the acknowledges that it returns are 0 again before the release. ``rst_pix_n`` must stay low for at least one ``clk_pix`` cycle. It is
released inside the block through a reset synchronizer, two ``clk_pix`` edges
after the pin rises. The pixel domain counts as in reset until then.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset alone
     - Effect
   * - pixel
     - empties the pipeline and drops ``px_valid``; holds both ``rf_*_ready``
       at 0; the pixel path waits for ``sof`` and both refill streams are
       behind; every line counts as not written; the snapshot and counters
       return to their reset values; a pending request is cancelled; the
       fabric sees PIX_IN_RESET and sets PIX_RESET
   * - fabric
     - returns the registers and counter copies to their reset values and
       drops a pending request; the pixel domain keeps its snapshot and its
       traffic runs on

Pixel resets and COMMIT
~~~~~~~~~~~~~~~~~~~~~~~

PIX_IN_RESET rises at the second ``clk_fab`` edge after ``rst_pix_n`` falls
and falls at the fourth ``clk_fab`` edge after the pixel domain leaves reset.
Either edge can come one ``clk_fab`` cycle later, because the level passes a
synchronizer. A second pixel reset that begins before the third ``clk_fab``
edge after the pixel domain leaves the first keeps PIX_IN_RESET at 1 without
a break.

A COMMIT that is pending in a cycle in which PIX_IN_RESET is 1 is cancelled.
BUSY returns to 0 one cycle after PIX_IN_RESET rises and CANCELLED reads 1
from the cycle after that. A cancelled COMMIT never reaches an output pixel,
and the pixel domain never takes it after the reset. After a pixel reset the
pixel domain works with the reset values until it takes a COMMIT that was
accepted after PIX_IN_RESET fell. These rules hold for any number of pixel
resets, however close together. The table gives the cases of two pixel
resets, R1 and R2, with one COMMIT, as STATUS and the output show them once
both resets are over.

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 10 38

   * - COMMIT
     - BUSY
     - PIX_RESET
     - CANCELLED
     - Settings
   * - none pending in either reset
     - 0
     - 1
     - unchanged
     - reset values
   * - pending when PIX_IN_RESET rises for R1
     - 0
     - 1
     - 1
     - reset values; no output pixel uses the COMMIT
   * - accepted after PIX_IN_RESET falls for R1 and still pending when it
       rises for R2, including a request raised in the very cycle that R2
       is registered
     - 0
     - 1
     - 1
     - reset values; no output pixel uses the COMMIT
   * - accepted after PIX_IN_RESET falls for R1 and acknowledged before it
       rises for R2
     - 0
     - 1
     - unchanged
     - the frames from the ``sof`` that took it up to R2 use it; reset values
       after R2
   * - address phase while PIX_IN_RESET is 0, data phase in the cycle in
       which PIX_IN_RESET rises
     - 0
     - 1
     - 1
     - the request is never raised; reset values
   * - address phase while PIX_IN_RESET is 1
     - 0
     - 1
     - unchanged
     - ERROR, nothing changes; reset values
   * - taken at a ``sof`` shortly before R1 or R2
     - 0
     - 1
     - 1 when ``rst_pix_n`` falls before the first ``clk_fab`` edge after
       the ``clk_pix`` edge at which the pixel domain takes the COMMIT, one
       edge after the pin register takes the ``sof`` beat, else unchanged
       (in silicon also 1 when it falls before the second)
     - reset values; the frame's pixels are still in the pipeline and are
       dropped, so no output pixel uses the COMMIT

Scan
----

In shift mode ``scan_mode`` and ``scan_en`` are 1 and both clock ports carry
the 25 MHz scan clock. Clock gates are then enabled through their test enable
and the reset synchronizer is bypassed, so that ``rst_pix_n`` reaches the
registers directly. There are 16 chains, ``scan_in[i]`` to ``scan_out[i]``,
with at most 2,000 flops each. The fabric domain has a chain of its own.

Final revision
--------------

The final revision adds a chroma term to each candidate's score in step 4 of
Processed pixel. Everything else seen at the ports and in the registers is as
in the base, the latency of 32 cycles included. ID bits 7:0 read 0x01 in the
final revision, so ID reads 0x4842_0101.

Scale register
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 14 56

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x014
     - CSCALE
     - RW
     - 0x0000_0000
     - bits 3:0 CSCALE, the weight of the chroma sum in 1/16 (0 to 15/16);
       bits 31:4 read 0 and ignore writes

CSCALE is a staging register like PHASE and WEIGHT. A COMMIT copies it into
the hold register with the others, and the pixel domain takes it at the first
``sof`` at which it sees the request, as described in COMMIT and the
snapshot. Every pixel of a frame is scored with the CSCALE of that frame's
snapshot, and a write to CSCALE without a COMMIT changes no output pixel. A
fabric reset returns the staging CSCALE to 0, and a pixel reset returns the
snapshot's CSCALE to 0.

Chroma samples
~~~~~~~~~~~~~~

The output pixel at column ``c`` has the type Cb when ``c`` is even and Cr
when ``c`` is odd. Each of the ten fetched pixels of a candidate (``P[j]``
and ``N[j]``, ``j`` from -2 to 2) supplies the sample of that type from its
own Cb/Cr pair, whatever the parity of its own column. The pixel at column
``x``, after the column clamp of step 3, belongs to the pair of columns
``2 floor(x / 2)`` and ``2 floor(x / 2) + 1``. The pair's Cb is the chroma
byte stored with its even column and its Cr the byte stored with its odd
column. In refill word ``w`` these are bits 15:8 (Cb) and 31:24 (Cr) for
columns ``4 w`` and ``4 w + 1``, and bits 47:40 (Cb) and 63:56 (Cr) for
columns ``4 w + 2`` and ``4 w + 3``. ``P[j].c`` and ``N[j].c`` are therefore
always samples of the same type, and the chroma of ``ip_data`` takes no part
in the score.

As an example, PHASE 128 and the candidate vector (+2, 0) pixels (``vx`` =
8, ``vy`` = 0) give ``dxp`` = -1 and ``dxn`` = +1. In the table,
Cb(96) stands for the Cb sample of the pair at columns 96 and 97.

.. list-table::
   :header-rows: 1
   :widths: 8 23 23 23 23

   * - ``j``
     - ``P[j]``, ``c`` = 100
     - ``N[j]``, ``c`` = 100
     - ``P[j]``, ``c`` = 101
     - ``N[j]``, ``c`` = 101
   * - -2
     - column 97, Cb(96)
     - column 99, Cb(98)
     - column 98, Cr(98)
     - column 100, Cr(100)
   * - -1
     - column 98, Cb(98)
     - column 100, Cb(100)
     - column 99, Cr(98)
     - column 101, Cr(100)
   * - 0
     - column 99, Cb(98)
     - column 101, Cb(100)
     - column 100, Cr(100)
     - column 102, Cr(102)
   * - 1
     - column 100, Cb(100)
     - column 102, Cb(102)
     - column 101, Cr(100)
     - column 103, Cr(102)
   * - 2
     - column 101, Cb(100)
     - column 103, Cb(102)
     - column 102, Cr(102)
     - column 104, Cr(104)

Score
~~~~~

Every quantity is an unsigned integer, and the score is exact apart from the
truncation of the shift.

.. list-table::
   :header-rows: 1
   :widths: 14 40 20 10

   * - Quantity
     - Definition
     - Range
     - Bits
   * - ``cd_j``
     - ``|P[j].c - N[j].c|``
     - 0 to 255
     - 8
   * - ``csad_k``
     - sum over ``j`` of ``cd_j``
     - 0 to 1,275
     - 11
   * - ``cprod_k``
     - ``CSCALE * csad_k``
     - 0 to 19,125
     - 15
   * - ``cterm_k``
     - ``cprod_k >> 4``, rounded towards zero
     - 0 to 1,195
     - 11
   * - ``score_k``
     - ``sad_k + cterm_k``
     - 0 to 2,470
     - 12

Every width holds its full range, so nothing saturates in the score. The
weight of step 5 takes this 12-bit ``score_k`` unchanged, and its
``min(15, score_k >> SHIFT)`` is the only limit applied. The chroma term
changes only the weights, so the output is still one of the ``m_k`` of step
6. For example,
``sad_k`` = 100, ``csad_k`` = 300 and CSCALE 5 give ``cterm_k`` = 93 and
``score_k`` = 193, which with the reset WEIGHT (BASE 8, SHIFT 6) gives a
weight of 5 before the bonus, where the base gives 7. At CSCALE 15 a
``csad_k`` of 1 adds nothing.

With CSCALE 0 the chroma term is 0 and ``score_k = sad_k``. The final
revision then gives the same output pixels as the base for every input,
at reset and whenever CSCALE is 0, and differs from the base only in ID bits
7:0 and in the CSCALE register itself.

Metal revision
--------------

The metal revision is the final revision changed in metal only. It adds one
condition to the pass-through rule of Pass-through and processing: a frame is
processed only when its settings have ENABLE at 1 and PHASE other than 0. At
PHASE 0 the interpolated frame is the previous frame, so every pixel of such a
frame passes through. The pixels keep the latency of 32 cycles, and
``px_sof`` and ``px_eol`` are the beat's flags as before.

PHASE 0 is taken from the same snapshot as ENABLE, so it takes effect exactly
at the ``sof`` of the frame whose settings hold it, like every other setting.
No pixel of the frame before that ``sof`` sees it, whether or not it is still
in the pipeline, and the first pixel of the next frame whose settings hold a
non-zero PHASE is processed again. With ENABLE at 0 every pixel passes
through, whatever PHASE is.

ID bits 7:0 read 0x02 in the metal revision, so ID reads 0x4842_0102.
Everything else is as in the final revision: CSCALE, the counters, the status
bits, the reset values and the latency.
