Plan
====

bulbul_hr is the halo reducer of the frame-rate converter. One instance takes
a 1,024-column slice of an FHD frame (960 active columns and 32 columns of
overlap on each side) at one pixel per cycle on the 155 MHz pixel clock. For a
pixel that the motion-compensation block flags as inside an occlusion band, it
fetches a five-pixel run from the previous and from the next frame for each
candidate vector, scores every candidate by luma difference and replaces the
interpolated pixel by a background-weighted median. Chroma comes from the same
source as the luma that wins. Every other pixel passes through with the same
latency.

The block is flat, with one level (``bulbul_hr``) in IHP SG13G2. Its only
sizing parameter is the candidate count ``N_CAND`` in the package, planned at
8 and allowed from 4 to 8. Everything seen at the ports and in the registers
is specified in :doc:`interface`.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Function
   * - Register file
     - ``hr_regs``
     - AHB-Lite slave, staging and status registers, COMMIT
   * - Crossing
     - ``hr_cfg_sync``
     - snapshot request and acknowledge, counter return, status synchronizers
   * - Refill
     - ``hr_refill`` (``u_refill_prev``, ``u_refill_next``)
     - skid buffer at the pins, word and line counts, frame alignment, one
       write-buffer entry per bank
   * - Line buffer
     - ``hr_linebuf`` (``u_linebuf_prev``, ``u_linebuf_next``)
     - ten ``sram_256x64`` banks, read-over-write arbitration, bank output
       registers
   * - Candidates
     - ``hr_cand``
     - pixel port registers and framing, block vectors, two ``sram_256x32``
       vector rows, candidate list, pass-through decision, counters
   * - Fetch
     - ``hr_fetch``
     - phase scaling, clamps, slot schedule, bank mapping, lane selection
   * - Run buffers
     - ``hr_runbuf``
     - a 12-pixel run per candidate and frame, double-buffered, and the
       alignment register
   * - Match
     - ``hr_match``
     - five-pixel luma difference sum and weight per candidate
   * - Median
     - ``hr_median``
     - three-input median per candidate, background-weighted median
   * - Output
     - ``hr_out``
     - output select and output registers

Pipeline
--------

The pixel path advances every cycle and never stalls. A block of eight pixels
cannot form its candidate list until the vector of the block to its right has
arrived with the ninth pixel. Each block then gets eight fetch slots, one
candidate per cycle, whatever ``N_CAND`` is, so the latency does not depend on
the candidate count. A slot reads one run from each frame. The run covers the
block's eight pixels and two more on each side, 12 pixels in at most four
words.

.. list-table:: Latency budget for the first pixel of a block
   :header-rows: 1
   :widths: 60 14 26

   * - Stage
     - Cycles
     - Register edge
   * - port registers
     - 1
     - 1
   * - wait for the right neighbour's vector
     - 8
     - 9
   * - candidate assembly, phase scaling, bank mapping
     - 2
     - 11
   * - eight fetch slots, to the last candidate
     - 7
     - 18
   * - address to the macro, macro to bank register, bank register to run
       buffer
     - 3
     - 21
   * - alignment
     - 1
     - 22
   * - match
     - 3
     - 25
   * - weight
     - 1
     - 26
   * - three-input median
     - 1
     - 27
   * - sort network and weighted selection
     - 4
     - 31
   * - output select and output register
     - 1
     - 32

The latency is 32 cycles against the limit of 40, and it is the same in both
revisions. The base already has three match stages, so the final revision's
chroma term fits without a new stage.

For a block whose first pixel is registered at edge ``T``, the fetch runs on
this schedule for candidate ``k`` (0 to 7) and pixel ``i`` (0 to 7).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Edge
   * - request register of both frames loaded (drives ``read_enable`` and
       ``read_address``)
     - ``T + 10 + k``
   * - macro samples the address
     - ``T + 11 + k``
   * - bank output register (``bank_q``) holds the word
     - ``T + 12 + k``
   * - run buffer loaded
     - ``T + 13 + k``
   * - pixel ``i`` loaded into the alignment register
     - ``T + 21 + i``
   * - pixel ``i`` loaded into the output register
     - ``T + 31 + i``

Block ``b`` fills one half of the run buffers from ``T + 13`` to ``T + 20``
and is read from it from ``T + 21`` to ``T + 28``. Block ``b + 1`` fills the
other half meanwhile, and block ``b + 2`` writes the first half again from
``T + 29``, one edge after its last read. Consecutive lines may follow without
a gap, because every line has exactly 1,024 pixels and its last block keeps
the same schedule.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 36 8 20 22

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Contents
   * - line bank
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 20
     - 784.48 × 118.78
     - ten lines of each frame
   * - vector row
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 2
     - 416.64 × 118.78
     - block vectors of the rows above

The macros cover 1.963 mm2. Each sits behind its wrapper with ``A_DLY`` tied
to 1, the bit mask all ones and every BIST input at 0. All three corners of
both macros are characterized, so no figure below rests on a typical-only
model.

Bank mapping
~~~~~~~~~~~~

A frame's ten banks hold ten line slots (slot = line mod 10), which are the
window of four lines above and below the current line and the line being
refilled. Global word ``g = 256 × slot + word`` lies in bank ``g mod 10`` at address
``g div 10``. The largest ``g`` is 2,559, so the addresses run from 0 to 255
and fill the macro exactly. Any four consecutive words of a line lie in four
different banks, so a run is read from each frame in one cycle. A refill write
uses a bank that the fetch leaves free in that cycle, and otherwise waits in
its bank's entry.

Read path
~~~~~~~~~

The macro's clock-to-output delay at the slow corner is 5.15 to 5.46 ns over
its Liberty table. That leaves too little of the cycle for logic, so each bank
output goes straight into a register placed within 30 um of the macro pins,
and the word crosses the block in the following cycle.

.. list-table:: Bank read at the slow corner (1.08 V, 125 C)
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - clock period
     - 6.45
   * - setup uncertainty
     - −0.20
   * - clock to output at 0.15 ns clock slew and 10 fF load
     - −5.23
   * - late derate of 5% on that delay
     - −0.26
   * - 30 um of Metal2 or Metal3 to the register
     - −0.01
   * - setup of the scan register (``sg13g2_sdfrbp_1``)
     - −0.33
   * - skew between the macro clock pin and the register (estimate)
     - −0.05
   * - margin
     - 0.37

At the table's largest delay (5.46 ns) the margin is 0.13 ns. A 2:1 mux
(0.3 ns) or a buffered route would use it up, so the bank register and the
macro clock pin must be leaves of the same clock branch and nothing may sit
between the macro and its register.

Input hold
~~~~~~~~~~

The macro inputs have long hold times. The figures below are taken at 0.19 ns
clock slew and 0.06 ns data slew. The delay needed is the hold time, plus the
hold uncertainty of 0.05 ns and a margin of 0.10 ns, less the clock-to-output
delay of the launching register (0.37 ns slow, 0.175 ns fast).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Pins
     - Hold slow (ns)
     - Hold fast (ns)
     - Delay slow (ns)
     - Delay fast (ns)
   * - ``A_DIN``
     - 1.05
     - 0.40
     - 0.83
     - 0.38
   * - ``A_ADDR``
     - 0.97
     - 0.45
     - 0.75
     - 0.43
   * - ``A_MEN``, ``A_WEN``, ``A_REN``
     - 0.53
     - 0.29
     - 0.31
     - 0.27

Two ``sg13g2_dlygate4sd3_1`` in series give 1.22 ns at the slow corner and
0.57 ns at the fast corner, enough for data and address. One of them gives
0.61 and 0.28 ns for the strobes. The extra delay is harmless for setup,
because the data and address setup times of the macro are negative (−0.6 to
−0.9 ns at the slow corner). The launching registers of the write data are the
write-buffer entries in the channel next to the macro, so those bits always
need the cells. An input that arrives from the logic band over a buffered
route of a millimetre or more gets most of the delay from its buffers.

Refill bandwidth
~~~~~~~~~~~~~~~~

The pixel path takes one pixel per cycle, so each frame needs 0.25 refill
words per cycle on average. A fetch slot reads at most four consecutive words
of a line, which are in four different banks, so at least six of a frame's ten
banks are free for writes in every cycle. The worst case is a static scene, in
which every slot of a block reads the same four words. The same four banks are
then busy for eight cycles, and the window moves on by two words per block.
The stream writes consecutive words to consecutive banks, parks at most one
word in the entry of each busy bank, and is held when it comes round to a busy
bank whose entry is full. It settles at six words per eight-cycle block, about
0.75 words per cycle, three times the need. In a moving scene the slots read
different words, the busy banks change from cycle to cycle and the rate is
higher. Between lines every bank is free and the stream takes one word per
cycle.

The vector rows see at most one read and one write in a block's eight cycles.

Floorplan
---------

Outline
~~~~~~~

The outline is a 1.4:1 rectangle of width ``W`` and height ``H`` with its
north-east quarter (``W/2`` × ``H/2``) removed for the motion-compensation
block. The die is the L-shaped area ``0.75 W H`` and must stay within 7 mm2.
The core is inset by a margin ``m`` of 30.24 um on every edge, the notch
included, so its area is ``(W − 2m)(H − 2m) − W H / 4``. The utilization is
the standard-cell area over the core area less the SRAM footprints. It is 63%
with the final revision and about 58% with the base. The outline is the larger
of the one that 63% gives for the final revision and the one that the SRAM
arrangement needs.

SRAM arrangement
~~~~~~~~~~~~~~~~

Metal1 to Metal4 are blocked over a macro, and Metal5 crosses it east to west
only, so a wire cannot change its row over a macro. The pins of a bank lie on
one long edge and are never turned. Banks of one frame are set in face-to-face
pairs, the lower one mirrored (MX below R0), so that the two pin edges share a
65 um channel. A channel serves one bank on each side and holds only the bank
output registers, the write-buffer data entries, the hold-delay cells and the
tie cells. Its wires are, for each bank, the registered read word (64), the
address (8) and the two strobes, and the refill word (64) that both entries of
the pair load. That is 212 signal wires and the clock. At 70% use of Metal3
and Metal5 (0.42 um pitch) a channel carries 3.33 wires per um, so 65 um
carries 216.

Pairs fill the west edge from the north end of the core downwards, with their
channels opening east into the logic band. The other pairs stand in the south
leg in rows, side by side in columns, and each channel opens east into a
north-south gap that leads to the band along the notch's south edge. A gap
carries its wires on Metal2 and Metal4 at 0.48 um pitch and 70% use, 2.92
wires per um. The previous frame's refill pins enter through the west gap, and
the next frame's through the first column gap. The vector rows form one pair
with a 45 um channel against the notch's west edge, next to the candidate
unit.

.. list-table:: SRAM arrangement
   :header-rows: 1
   :widths: 62 38

   * - Item
     - Value
   * - pair height, ``2 × 118.78 + 65``
     - 302.56 um
   * - pair step with a 10 um gap between backs
     - 312.56 um
   * - gap for one channel, 214 wires
     - 73.4 um
   * - gap for one refill stream, 67 wires
     - 23.0 um
   * - west gap, one channel and one stream
     - 96.3 um
   * - column gap, two channels and one stream
     - 169.7 um
   * - south leg, two rows of two columns, top above the core edge
     - 615.12 um
   * - width, ``2m + 784.48 + 96.3 + 2 × (784.48 + 169.7)``
     - ``W`` ≥ 2,849.7 um
   * - west column of six pairs, the channel of the fifth (151.28 um above
       its base) clear of the south leg,
       ``2m + 615.12 + 302.56 + 4 × 312.56 − 151.28``
     - ``H`` ≥ 2,077.1 um
   * - outline as the floorplan step finds it, in 5 um steps and whole rows
     - 2,915.5 × 2,082.8 um
   * - die area
     - 4.55 mm2

The height bound sets the outline, and the width then has 66 um to spare.
Below that height a second west pair would have to open into the west gap,
which would widen the gap and no longer fit two columns.

Outline from utilization
~~~~~~~~~~~~~~~~~~~~~~~~

Until the first synthesis of the full RTL, the cell area is an estimate. It
takes 105,000 placed cells for the base, of which about 16,400 are scan flops
(chiefly the run buffers at about 6,100, the bank registers and write-buffer
entries at about 2,700 and the match pipeline), at 68.9 um2 each, and the rest
at 9.0 um2 on average. The final revision adds 8%.

.. list-table:: Outline at 63% (estimate)
   :header-rows: 1
   :widths: 62 38

   * - Item
     - Value
   * - cells, base (estimate)
     - 1.93 mm2
   * - cells, final (estimate)
     - 2.08 mm2
   * - core area needed, ``2.08 / 0.63 + 1.963``
     - 5.27 mm2
   * - outline
     - 3,232 × 2,309 um
   * - die area
     - 5.60 mm2
   * - base utilization in that outline
     - 58.3%

With this estimate the outline is set by utilization, and it is within
7 mm2. The SRAM arrangement sets the outline instead when the final revision
has less than 1.45 mm2 of cells. The utilization then falls short of 63%
because of the SRAMs, and the floorplan's run record reports it so. The
floorplan step computes both outlines from the netlist, and the outline is
fixed at RTL freeze.

Logic band and pins
~~~~~~~~~~~~~~~~~~~

The logic fills the band along the two notch edges. The run buffers, the match
unit and the median network sit at the inner corner, where the read words of
both legs meet. The lane selection, an AND-OR of each frame's ten bank words
onto four lanes, is done in the band near the corner and not in the channels.
The candidate unit sits beside the vector rows, and the output stage at the
east edge below the notch.

The farthest bank register is about 2.5 mm from the inner corner. A buffered
route of that length takes about 1.5 ns at the slow corner (estimate), so the
cycle from the bank register to the run buffer needs about 3.3 ns of the
6.25 ns available, with the clock-to-output delay, the lane selection, the
run-buffer load and the setup time (estimate). The pixel latency is fixed, so this wire cannot be given a second cycle.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 26 60 14

   * - Edge
     - Ports
     - Bits
   * - notch, west edge
     - ``clk_pix``, ``rst_pix_n`` at the inner corner, ``mv_*``
     - 43
   * - notch, south edge
     - ``ip_*``
     - 17
   * - south
     - ``rf_prev_*``, ``rf_next_*``
     - 134
   * - east, below the notch
     - ``px_*``
     - 19
   * - west
     - ``clk_fab``, ``rst_fab_n``, ``ahb_*``, ``scan_*``
     - 122

Signals are routed on Metal1 to Metal5. The west-edge signals reach the band
over the west column on Metal5. TopMetal1 carries only the supply straps, and
TopMetal2 is left to the chip.

Power grid
----------

Metal1 rails follow the rows. TopMetal1 straps run north to south across the
whole block and are its supply pins. Stacked vias join the rails to every
TopMetal1 strap of their net that crosses them. Over the macros, Metal5 straps
run east to west across the macros' Metal4 supply pins (``VDDARRAY`` is joined
to ``VDD``) and meet the TopMetal1 straps. Metal5 carries no straps in the
logic band, where its tracks are needed for signals. The chip is assumed to
run TopMetal2 straps east to west and to drop TopVia2 where they cross a
TopMetal1 strap of the same net. Those crossings feed the grid, and sign-off
places its sources there.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Layer
     - Use
     - Width (um)
     - Pitch per net (um)
   * - Metal1
     - rails
     - 0.44
     - 7.56
   * - Metal5
     - straps over the macros
     - 2.2
     - 20.16
   * - TopMetal1
     - straps, supply pins
     - 5.0
     - 100
   * - TopMetal2
     - chip straps (assumed)
     - 5.0 or more
     - 200

Power
~~~~~

The power is estimated at the typical corner (1.2 V, 25 C) and 155 MHz with
every line active. Each cycle reads eight banks (four per frame) and writes
half a word on average. Every flop is counted as clocked, and every other net
toggles 0.15 times per cycle. Sign-off uses the activity of the bench's
sustained workload instead.

.. list-table:: Power (estimate)
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - pJ per cycle
     - mW
   * - SRAM reads (49.6 pJ), writes (63.4 pJ) and vector rows
     - 436
     - 68
   * - clock and flops, 16,400 at 31 fJ
     - 508
     - 79
   * - logic and flop outputs
     - 221
     - 34
   * - read words across the block
     - 83
     - 13
   * - total
     - 1,248
     - 194

This is 161 mA per rail, 31 mA/mm2 on average over the estimated core. The
grid is checked at twice that density, 60 mA/mm2 (``J``), to cover the dense
logic at the inner corner.

Static drop
~~~~~~~~~~~

The limit is 2% of the supply on each rail, 24 mV. A TopMetal1 strap of width
``w`` and sheet resistance 0.021 ohm per square, fed every ``P2`` (the
TopMetal2 pitch) and loaded by a band of width ``P1`` (its own pitch), drops
``(0.021 / w) × J × P1 × P2² / 8`` midway between feeds. A Metal1 rail
(0.135 ohm per square, 0.44 um) fed by the TopMetal1 straps at both ends of a
``P1`` span and loaded by 7.56 um of row drops
``(0.135 / 0.44) × J × 7.56 × P1² / 8``. The stacked via takes the current of
one span, ``J × 7.56 × P1``, through about 8.5 ohm (ten cuts at 20 ohm in each
of Via1 to Via4, and TopVia1).

.. list-table:: Drop per rail at ``J`` = 60 mA/mm2 (estimate)
   :header-rows: 1
   :widths: 70 30

   * - Part
     - mV
   * - TopMetal1, ``P1`` = 100 um, ``P2`` = 200 um, ``w`` = 5 um
     - 0.13
   * - stacked via, 45 uA
     - 0.39
   * - Metal1 rail
     - 0.17
   * - total, 0.06% of 1.2 V
     - 0.69

The Metal5 straps over a bank carry at most 6.4 mA, the current of a read in
every cycle, and add well under 1 mV. The drop grows with the square of
``P2``, and the block's own drop reaches 2% only at a TopMetal2 pitch of about
2.7 mm, longer than the block. The pitches are therefore set by the macros,
each of which must be crossed by several straps of each net, and by the Metal5
tracks over the strips. The chip's own drop, which adds to the block's, stays
small at a 200 um pitch: a feed carries ``J × P1 × P2`` = 1.2 mA, about
0.7 mV through four TopVia2 cuts.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Period (ns)
     - Sinks
   * - ``clk_pix``
     - 6.45
     - all SRAMs and nearly all registers
   * - ``clk_fab``
     - 10.0
     - AHB-Lite slave, register file, fabric side of the crossings

The two clocks are asynchronous. Configuration crosses into the pixel domain as
a held snapshot. A COMMIT copies the staging registers into a hold register
and raises a request. The pixel side takes the hold register at the first
start of frame at which it sees the request, and acknowledges. The request and
acknowledge form a four-phase handshake on levels, each passing a two-flop
synchronizer (``cdc_sync``). The hold register has no reset and changes only
at an accepted COMMIT, so neither a fabric reset nor a pixel reset can change
it while the pixel side copies it. The counters return to the fabric domain
through a second handshake of the same kind that runs without pause, with its
own hold register in the pixel domain. PIX_IN_RESET returns through a
synchronizer.

Each side's handshake flops are reset by their own domain's reset and by a
synchronized copy of the other domain's reset, and the pixel side acts only on
a request that it has seen rise after its own reset. A COMMIT is refused while
a request is outstanding or while PIX_IN_RESET is 1, and is decided in its
address phase.

``rst_fab_n`` is asserted asynchronously and released synchronously to
``clk_fab`` by the system, as AHB-Lite requires, and the AHB front end uses it
directly, with recovery and removal timed on ``clk_fab``. ``rst_pix_n`` passes
a reset synchronizer (``rst_sync``), which asserts at once and releases two
``clk_pix`` edges after the pin rises. The effect of each reset alone is
specified in :doc:`interface`, section Resets.

The modes are ``func`` and ``shift``. In ``shift`` both clock ports carry the
25 MHz scan clock, ``scan_en`` and ``scan_mode`` are 1, every clock gate
(``cg_cell``, ``sg13g2_slgcp_1``) is enabled through its test enable, and the
reset synchronizer is bypassed, so that ``rst_pix_n`` reaches the registers
directly.

Scan
~~~~

Scan is full, with 16 chains of at most 2,000 flops. Chains do not mix clock
domains, and no chain ends on the first stage of a synchronizer. Chain 15
holds the fabric domain (about 400 flops, estimate), and chains 0 to 14 share
the pixel domain. The 15 pixel chains hold up to 30,000 flops. With the
estimate of 16,000 pixel-domain flops a chain has about 1,070 (53% of the
limit), and about 1,150 with the final revision, which leaves room for about
70% more flops than estimated.

Revisions
---------

The base ships first. The final revision adds to each candidate's score a
register-scaled five-pixel Cb/Cr difference sum (:doc:`interface`, section
Processed pixel), with the scale in CSCALE, which the base reserves and reads
as zero. It adds about 8% to the logic, all on the match path, within the
three match stages.

The final revision's RTL and test changes are a patch that make applies to a
copy of the frozen base. Its layout starts from the base's floorplan database,
so its outline, pins, SRAM placement and orientation, and power grid are
identical to the base's. It has its own sign-off configuration
(``bulbul_hr_final``) with the same limits and a ``[frozen]`` table.

Timing budgets
--------------

The clocks, port budgets and timing exceptions of both modes are given in
:doc:`plan_timing`.

.. toctree::
   :hidden:

   plan_timing
