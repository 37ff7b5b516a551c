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
     - two-word port buffer, word and line counts, frame alignment, one
       write-buffer entry per bank
   * - Line buffer
     - ``hr_linebuf`` (``u_linebuf_prev``, ``u_linebuf_next``)
     - ten ``sram_256x64`` banks, read-over-write arbitration, bank output
       registers, merge of each pair's read words
   * - Candidates
     - ``hr_cand``
     - pixel port registers and framing, block vectors, two ``sram_256x32``
       vector rows, candidate list, pass-through decision, counters
   * - Fetch
     - ``hr_fetch``
     - phase scaling, clamps, slot schedule, bank mapping, lane selection
   * - Run buffers
     - ``hr_runbuf``
     - a 12-pixel run per candidate and frame, double-buffered, the alignment
       register and a copy of the alignment select for each candidate and
       frame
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

The snapshot of the settings changes in the cycle after a ``sof`` beat is
registered, so stage 3 of the pixel path is the first to see a new frame's
values. From there each pixel carries its frame's phase (to the candidate
assembly) and weights (to the weight stage) with it. A COMMIT taken at a
``sof`` that follows a framing error within a few cycles therefore never
reaches the last pixels of the frame before.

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
and fill the macro exactly. Four consecutive words of a line lie in four
consecutive banks (mod 10), so a run is read from each frame in one cycle. A
refill write uses a bank that the fetch leaves free in that cycle, and
otherwise waits in its bank's entry.

Banks ``p`` and ``p + 5`` of a frame are therefore never read in the same
cycle. They form a pair, face each other across one pin channel, and are
merged after their bank output registers: an AND-OR selects bank ``p``'s word
when bank ``p`` was read two cycles earlier and bank ``p + 5``'s word
otherwise. The select is registered once per byte and in both polarities, so
that no select net reaches more than eight gates. The lane selection in the
fetch then works over five pair words per frame instead of ten bank words.

Read path
~~~~~~~~~

The macro's clock-to-output delay at the slow corner is 5.15 to 5.46 ns over
its Liberty table. That leaves too little of the cycle for logic, so each bank
output goes straight into a register with nothing in between, and the word
crosses the block in the following cycle. During global placement every
register whose D pin an SRAM output drives is held in a region over its pair's
pin channel, 1,344 registers in 11 channels (run record "Read registers in the
pin channels"). The regions are dropped once these registers are placed, so
that the tie cells, hold delays and write-data buffers of the SRAM pins are
legalized beside their pins and not at the channel ends (run record "First
clean route: tie cells back in the channels"). The SRAMs are clocked ahead of
these registers (see Clock trees).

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
   * - SRAM clock ahead of the register's clock, as built
     - +0.56
   * - margin
     - 0.98

At the table's largest delay (5.46 ns) the margin is 0.74 ns, against
0.13 ns with the SRAM and its register on the same clock. On the trees of da71917 the read paths had 0.833 to 1.146 ns of slack after
repair (run record "Clock trees on the placed design").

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

The SRAM clock advance takes about 0.6 ns at the slow corner and about
0.3 ns at the fast corner off these delays, and hold repair after the clock
tree pads the rest with a margin of 0.1 ns. A margin of 0.05 ns left SRAM
inputs with 0.02 ns of hold at the fast corner once repaired, which is too
little for extracted wires. On the netlist of 0475711 the repair took 3,756
hold buffers. The delay is harmless for setup, because the data and address
setup times of the macro are negative (−0.6 to −0.9 ns at the slow corner),
and the address and write inputs keep at least 2.5 ns of setup after the
advance.

Hold repair puts delay cells on the long write-data wires in the channels,
and these drove SRAM inputs above their 0.6 ns slew limit. Slew is
therefore repaired after the first hold pass, hold is padded again without
downsizing, and a last slew repair follows.

Refill bandwidth
~~~~~~~~~~~~~~~~

The pixel path takes one pixel per cycle, so each frame needs 0.25 refill
words per cycle on average. A fetch slot reads at most four consecutive words
of a line, which are in four different banks, so at least six of a frame's ten
banks are free for writes in every cycle.

Every refill word passes through the write-buffer entry of its bank. The
stream writes consecutive words to consecutive banks, and its head word goes
into the entry when the entry is empty. The entry writes the word into the
bank in the next cycle in which no fetch reads that bank. The full flags are
registered, so an entry that drains in a cycle still holds the head word in
that cycle.

The worst case is a static scene, in which every slot of a block reads the
same four words. Slots that read different words leave each bank unread in
some cycles of the block, and its entry drains in them. In a static scene the
same four banks are busy for eight cycles, and the window moves on by two
words per block. The stream runs through the free banks at one word per
cycle, parks one word in a busy bank's entry, and waits at the next busy bank
whose entry is full until the window has moved on and the entry has drained,
one cycle longer for the registered flag. Followed cycle by cycle, this
repeats every three blocks with 16 words taken, 5.3 words per block or
0.67 words per cycle.

The window moves more slowly where the runs are clamped at column 0, and the
refill line is taken early in the pixel line, where this happens. The line
opens two cycles after block 0's first read, once the line six above has been
fetched. At an offset of −32 pixels, the furthest to the left for either
frame, block ``b`` starts its run at column ``8b − 34`` and its first word is
``2b − 9``, so the runs of blocks 0 to 4 all start at word 0. The window
stands on words 0 to 3 for the first 40 cycles, moves by one word at block 5
and by two words a block from block 6 on. The stream puts its words 0 to 9
into the ten banks, four of them parked, and then waits at word 10. The two
lines' banks are aligned by their line slots, and in the worst alignment the
refill line's words 0 and 1 share banks with the fetched line's words 2 and
3. The window leaves those banks only at blocks 6 and 7, so words 10 and 11
enter their entries at cycles 49 and 57 of the line, counted from block 0's
first read, and the steady pattern follows. From the port
taking word 2 to the port taking word 255, 253 words take 417 cycles. The
lowest rate during a line is therefore 0.607 words per cycle, 2.4 times the
need. Each eight pixels of offset less to the left take about eight cycles
off the line's time, and offsets to the right clamp runs only at the end of the line,
after the refill line has been taken. ``scripts/refill_rate.py`` follows the
port buffer, the entries and the bank reads cycle by cycle for every offset
and alignment.

With four candidates the slots read in four of a block's eight cycles, so
every parked word is written within its block and the stream takes one word
per cycle. Between lines every bank is free and the stream takes one word per
cycle.

The vector rows see at most one read and one write in a block's eight cycles.

Refill acceptance
~~~~~~~~~~~~~~~~~

The interface specification (section Frame alignment) gives the earliest
cycle in which a refill word may be taken. The candidate unit that counts the
fetched lines sits in the band along the notch's west edge, up to 2 mm from
the write-buffer entries in the channels. To keep that path out of a single
cycle, each refill unit registers the pixel path's ``sof``, its done level and
its fetched-line count, and the comparison of the line count with the fetched
lines is registered once more. A refill unit therefore takes words up to two
cycles later than the rule allows at the earliest, and never earlier. The
comparison is cleared for the two cycles after a pixel ``sof``, in which the
copy still holds the count of the frame before. The full-frame flag is
registered from the next line count in the same way, so a new HEIGHT reaches
the refill one cycle after it reaches the pixel path. Two cycles are small
against the window of about one line period that the rule leaves for each
line (run record "Refill and alignment paths closed in the RTL").

The port registers its ready, so a hold acts behind the port's two-word
buffer. A held stream may have taken up to two words beyond the rule (the
next frame's ``sof`` word and one more), which wait in the buffer until the
rule allows them. An empty write-buffer entry takes the head word in every
cycle and only the write request marks it as full, so the entries' data
enables do not wait for the acceptance.

Floorplan
---------

Outline
~~~~~~~

The outline is a 1.4:1 rectangle of width ``W`` and height ``H`` with its
north-east quarter (``W/2`` × ``H/2``) removed for the motion-compensation
block. The notch is blocked on every layer from Metal1 to TopMetal1. The core
is inset by a margin ``m`` of 30.24 um on every edge, the notch included, so
its area is ``(W − 2m)(H − 2m) − W H / 4``. The utilization is the
standard-cell area over the core area less the SRAM footprints. The target is
63% with the final revision and 58% with the base, each within 2 points, as
the floorplan check measures it on the placed design.

The outline was frozen with the RTL, and the specification's limits hold it
as a goal: a die rectangle, notch included, of at most 6,965,000 um2. It is
derived from the utilization. The base's scan netlist, with every flop at its
scan twin's area and a growth of 1.08 for placement, gives 1.712 mm2 of placed
cells. The final revision adds 8%, and at 63% of the free core that asks for a
height of 2,229 um. In whole rows of 3.78 um and site pairs of 0.96 um, the
frozen outline is the next row up. The floorplan step takes it from the
settings and fails if the SRAM arrangement does not fit it. It also prints the
height that the netlist it reads would ask for, so that a drift shows.

.. list-table:: Frozen outline
   :header-rows: 1
   :widths: 62 38

   * - Item
     - Value
   * - height from utilization, base scan netlist plus 8%, at 63%
     - 2,229 um
   * - die, ``30.24 × 2 + 574 × 3.78`` high
     - 3,121.92 × 2,230.20 um, 6,962,506 um2
   * - notch
     - 1,560.96 × 1,115.10 um
   * - L area
     - 5.222 mm2
   * - core less SRAMs, ``4.902 − 1.963``
     - 2.939 mm2
   * - placed standard-cell area, base
     - 1.696 mm2
   * - placed utilization, base
     - 57.7%
   * - utilization, final revision with 8% more cells (estimate)
     - about 62.3%

SRAM arrangement
~~~~~~~~~~~~~~~~

Metal1 to Metal4 are blocked over a macro, and Metal5 crosses it east to west
only, so a wire cannot change its row over a macro. The pins of a bank lie on
one long edge and are never turned. Banks of one frame are set in
face-to-face pairs, bank ``p`` mirrored (MX) below bank ``p + 5`` (R0), so
that the two pin edges share a channel. A channel serves one bank on each
side. Its wires are the registered read words of both banks (128), their
write data (128), addresses (16) and strobes (6), 278 in all, and the clock.
The first placements measured this count, against 214 in the first estimate
(run record "Channel and gap widths from a trial global route"), and the
south channels take 280 wires at 60% use of Metal3 and Metal5.

Pairs fill the west edge from the north end of the core downwards, with their
channels opening east into the logic band. The two lowest west pairs lie
below the top of the south leg, so their channels open into the west gap. The
other four pairs stand in the south leg in two rows of two columns, and each
channel opens into the gaps on both sides of its column. The previous frame's
refill pins enter through the west gap, and the next frame's through the
column gap. The west channels take the height that the column leaves free,
115.5 um against 98 um in the south leg, because all their wires leave at the
east end. A soft placement blockage 112 um wide stands in front of each west
channel's mouth. The vector rows form one pair with a 52.5 um channel (150
wires) at the north end of the band against the notch's west edge. There they
sit next to the candidate unit and clear of the west column's channel exits.

The width of the south leg is the binding dimension. Three banks of 784.48 um
and the west margin leave 738.2 um for the three gaps, the east gap counting
the core margin, which carries wires but no cells. The gaps share that room in
proportion to the wires that cross the top of the south leg in each, counted
on the routed design of 39ac42d (``scripts/channel_use.py``): 437 in the west
gap, 406 in the column gap and 372 in the east gap. The east gap carries no
refill stream, and its wires came to 85% of the west gap's. The common track
use is then 39% of Metal2 and Metal4, against a planned ceiling of 60%, and
the floorplan step fails if the ceiling is passed.

.. list-table:: SRAM arrangement
   :header-rows: 1
   :widths: 62 38

   * - Item
     - Value
   * - south channel, 280 wires on Metal3 and Metal5 at 0.42 um pitch and 60% use
     - 98.0 um
   * - west channel, the column's spare height shared out
     - 115.5 um
   * - pair height in the south leg, ``2 × 118.78 + 98``
     - 335.56 um
   * - top of the south leg, ``m + 2 × 335.56 + 10``
     - 711.4 um
   * - room for the gaps, ``W − m − 3 × 784.48``
     - 738.2 um
   * - west gap, 437 wires
     - 265.5 um
   * - column gap, 406 wires
     - 246.7 um
   * - east gap with the core margin, 372 wires
     - 226.0 um
   * - track use of the gaps at these widths
     - 39%

On the frozen outline the gaps carried 561, 447 and 344 wires, 51%, 44% and
37% of their tracks, and global routing ended 950 tracks over the adjusted
capacity (run record "Frozen outline: gaps from the wire counts").

Size
~~~~

The requirements plan about 105,000 placed cells, with ``N_CAND`` to be set
between 4 and 8 after trial synthesis. At ``N_CAND`` = 8, the top of that
range, the block has the counts below. ``N_CAND`` stays at 8, and the
corrected planned size is the placed count, 89,986 cells in the routed base
on the frozen outline with its clock trees and hold buffers (run record "Base
on the frozen outline signed off"). No logic was added or removed to reach a
size.

.. list-table:: Cell counts on 9059082
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Synthesis
     - Placement
   * - standard cells
     - 61,024
     - 77,180
   * - registers among them
     - 18,735
     - 18,735
   * - repair buffers and inverters among them
     -
     - 14,872
   * - SRAMs
     - 22
     - 22
   * - standard-cell area
     - 1.313 mm2
     - 1.699 mm2

Placement adds the scan swap, in which each flop becomes its scan twin
(``sg13g2_dfrbpq_1`` of 49.0 um2 becomes ``sg13g2_sdfrbpq_1`` of 63.5 um2),
the port and repair buffers and the tie cells of the SRAMs' unused inputs.
The floorplan step counts every flop at its scan twin's area and applies a
growth of 1.08 for the rest, as measured on the first placement (run record
"Outline from the scan netlist").

Logic band and pins
~~~~~~~~~~~~~~~~~~~

The logic fills the band along the two notch edges. The run buffers, the match
unit and the median network sit at the inner corner, where the read words of
both legs meet. The lane selection, an AND-OR of each frame's five pair words
onto four lanes, is done in the band near the corner and not in the channels.
The gates that merge a pair's words are placed freely and settle next to the
lane selection. Held in the channels, they cost 1.2 ns of setup through their
select's fan-out and long wires, and cut the global route's overflow by less
than 2% (run record "Read words merged in the channels"). The candidate unit
sits beside the vector rows, and the output stage at the east edge below the
notch.

The farthest bank register is about 2.5 mm from the inner corner. A buffered
route of that length takes about 1.5 ns at the slow corner (estimate), so the
cycle from the bank register to the run buffer needs about 3.3 ns of the
6.25 ns available, with the clock-to-output delay, the pair merge, the lane
selection, the run-buffer load and the setup time (estimate). The pixel
latency is fixed, so this wire cannot be given a second cycle.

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
L, stop at the notch and are the block's supply pins. Stacked vias join the
rails to every TopMetal1 strap of their net that crosses them. Over the
macros, Metal5 straps run east to west across the macros' Metal4 supply pins
(``VDDARRAY`` is joined to ``VDD``) and meet the TopMetal1 straps. Metal5
carries no straps in the logic band, where its tracks are needed for signals.
Straps there also left rails between the SRAM columns that the grid
generator could not connect (run record "Metal5 straps in the logic band").
The chip is assumed to run TopMetal2 straps east to west and to drop TopVia2
where they cross a TopMetal1 strap of the same net. Those crossings feed the
grid, and sign-off places its sources there.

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
     - straps over the macros only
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
every line active, from the placed cell counts of 9059082. Each cycle reads
eight banks (four per frame) and writes half a word on average. Every flop is
counted as clocked, and every other net toggles 0.15 times per cycle.
Sign-off uses the activity of the bench's sustained workload instead.

.. list-table:: Power (estimate)
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - pJ per cycle
     - mW
   * - SRAM reads (49.6 pJ), writes (63.4 pJ) and vector rows
     - 436
     - 68
   * - clock and flops, 18,735 at 31 fJ
     - 581
     - 90
   * - logic and flop outputs, 58,445 other cells
     - 176
     - 27
   * - read words across the block
     - 83
     - 13
   * - total
     - 1,276
     - 198

This is 165 mA per rail, 32 mA/mm2 on average over the 5.08 mm2 core. The
grid is checked at about twice that density, 60 mA/mm2 (``J``), to cover the
dense logic at the inner corner.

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

The grid as built feeds the rails only through these stacked vias, so it
changes no term of the estimate. Only the average density rose, from 31 to
32 mA/mm2, which ``J`` still covers. The Metal5 straps over a bank carry at
most 6.4 mA, the current of a read in every cycle, and add well under 1 mV.
The drop grows with the square of ``P2``, and the block's own drop reaches 2%
only at a TopMetal2 pitch of about 2.7 mm, longer than the block. The pitches
are therefore set by the macros, each of which must be crossed by several
straps of each net, and by the Metal5 tracks over the strips. The chip's own
drop, which adds to the block's, stays small at a 200 um pitch: a feed
carries ``J × P1 × P2`` = 1.2 mA, about 0.7 mV through four TopVia2 cuts.

These figures remain estimates until sign-off measures the static drop on a
routed layout, which does not exist yet.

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

Clock trees
~~~~~~~~~~~

Each tree has leaves of at most 8 pins, the kit's fanout limit, and a skew
bound of 0.25 ns. ``clk_pix`` reaches about 18,300 registers, 16 clock gates
and the 22 SRAMs, and ``clk_fab`` reaches 197 registers. The SRAMs hang on 12
branches of their own. The clock tree stage removes every buffer that pads
such a branch alone, drives the branch with ``sg13g2_buf_8`` and feeds it
from a net higher in the tree through an added ``sg13g2_buf_16`` placed at
that net's driver, with at most 8 branches per feeder. The net chosen is the
first one that switches 0.9 ns before the branch did (0.6 ns of advance and
0.3 ns for the added buffers), or failing that the earliest one with room
that gains at least half the advance. A feeder spans at most 2,100 um (half
perimeter of its pins), and a net may carry several feeders. A branch joins
a wider feeder only where no net within reach has room for a new one. The
widest feeder of the base spans 2.0 mm, and one across the final revision's
die (3.9 mm) clocked the vector rows after their address registers on the
global routes. The SRAMs are then clocked ahead of
their read registers, which gives the read path its margin and the SRAM
inputs part of their hold, at the cost of SRAM input setup, which has over
2.5 ns to spare.

.. list-table:: Clock arrival at the clock pins after repair, da71917
   :header-rows: 1
   :widths: 16 12 26 16 16

   * - Clock
     - Corner
     - Sinks
     - Mean (ns)
     - Spread (ns)
   * - ``clk_pix``
     - slow
     - 18,296 registers
     - 1.454
     - 0.241
   * - ``clk_pix``
     - slow
     - 22 SRAMs
     - 0.804
     - 0.278
   * - ``clk_pix``
     - fast
     - 18,296 registers
     - 0.633
     - 0.114
   * - ``clk_pix``
     - fast
     - 22 SRAMs
     - 0.359
     - 0.129
   * - ``clk_fab``
     - slow
     - 197 registers
     - 0.570
     - 0.004
   * - ``clk_fab``
     - fast
     - 197 registers
     - 0.279
     - 0.005

An arrival is the rising edge at a clock pin, early and late averaged, with
the clock gates left out. Every register lies within 0.13 ns of its clock's
mean at the slow corner. On the netlist of 0475711 all 12 SRAM branches moved
through 2 feeders, and the SRAMs lead the registers by 0.56 ns at the slow
corner (0.739 against 1.303 ns). Both figures are from the run record "Clock
trees on the placed design".

Scan
~~~~

Scan is full, with 16 chains of at most 2,000 flops. Chains do not mix clock
domains, and no chain ends on the first stage of a synchronizer. Chain 15
holds the 197 flops of the fabric domain, and chains 0 to 14 share the 18,538
flops of the pixel domain. The longest chain has 1,236 flops (62% of the
limit) on 9059082, and would have about 1,340 if all of the final revision's
8% were flops.

RTL freeze
----------

The RTL is ready to freeze: it is complete at full size, meets timing after
routing at every corner in both modes, and has passed every check of a whole
sign-off run but the record of its first figures (run record "First whole
sign-off run"). From now on an RTL change needs a reason from a report, a
review row or a failing test.

The outline is frozen as derived under Outline above, 3,121.92 x 2,230.20 um
with a 1,560.96 x 1,115.10 um notch. The arrangement that the earlier outline
needed (3,175.68 x 2,268.00 um) was set by a flat 60% use in every gap. It is
replaced by gaps sized from the measured wire counts, which fit the outline
that utilization gives.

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

The final revision's layout stages differ from the base's in four settings
(``flow/settings.tcl``), chosen from its routed layouts (run record "Final
revision: estimates from the extraction rules"). Its wire estimates foretell
the extraction from the kit's rules instead of the layer values, its repairs
price area at ten times the router's default and give long late nets free
tracks beside them, its scan chains keep the flops behind one clock gate
together, and its route stage does not repair on the global routes: the ECO
stage repairs the routed layout on extracted wires instead. The base keeps
the settings with which it was signed off, and rebuilds byte for byte.

In the final revision the match unit's three stages carry the chroma term
beside the luma: the first stores the five chroma differences as it stores
the luma differences, the second forms the chroma sum beside the luma sum,
and the score stage, which only delays the sum in the base, scales the
chroma sum by CSCALE and adds it. CSCALE loads as the first pixel of a frame
enters the second stage.

Capture mend
~~~~~~~~~~~~

The candidate register issues a fetch only for a pixel in the frame, so that
a skipped block capture (a dropped beat at column 0, or a line run on past
column 1,023) never fetches with the block before's context. The mend is a
patch in ``eco/capture/`` that every revision takes after its own. The base
ships as the base ECO: its signed-off layout with one AND2 placed on fill
cells beside the candidate register, made by a change list on the final
database and held to the base by a ``[frozen]`` table on placement, clock
tree, pins and every layer except the nets that the change routes again
(``bulbul_hr_base_eco``). Release 1.2 of the final revision takes the mend
in a layout of its own, and the metal revision's change list applies to that
layout.

Spare cells and the metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 of the final revision carries islands of spare cells, so that a
later fix can be made in metal alone, and the metal revision (release 1.3)
is one such fix (:doc:`interface`, section Metal revision).

An island is one row of 14 cells, 46.56 um wide: two inverters, a NAND2, a
NOR2, an AND2, an OR2, a NOR4, an XOR2, a MUX2, a BUF4 and a resettable
flip-flop without scan, and three tie-low cells. The gates take 22 inputs
and the flip-flop three (data, clock and reset), and the kit's fanout limit
of 8 gives three ties. These are the gates that small fixes need, and the
NOR4 and NAND2 also make a test of a byte against zero, as the metal
revision does. The gates and ties are kept from repair and removal. The
flip-flop is left free, because a kept flip-flop stops the tree builder, and
nothing in the flow removes an unloaded cell.

The islands stand on a square grid over the rows outside the pin channels.
With pitch p and an island of width w, the farthest point of a grid cell
lies at √(((p − w)/2)² + ((p − h)/2)²)
from the island, where h = 3.78 um is the row height. At p = 140 um this is
82.6 um, so a grid island may move up to 10 um to the nearest free span and
still reach every cell within 100 um in a straight line. Grid points that
fall on an SRAM, a pin channel, the notch or a blockage leave holes at the
edges of the strips, and an island is added near every point of the rows
that is still farther than 90 um from one, the farthest first. One more
island stands inside each channel mouth that opens on rows. Cells deep in a
pin channel stay farther than 100 um, and the floorplan check lists them.

The sites are chosen from the floorplan alone and reserved by placement
blockages before global placement, so that the logic spreads round them.
The islands are created on them after global placement and the scan stitch,
so the spare flip-flops stay on no scan chain. The logic band's rows are
full, and islands put on the emptiest rows after global placement made the
legalizer move cells across SRAMs into the pin channels (run record
"Release 1.2: spare islands"). 137 islands hold 24,112 um2, and the
floorplan check reads 64.4% utilization with them and 63.6% without.

ID bits 7:0 come from one kept tie cell each, behind the ``tie_cell``
wrapper, so that a metal revision can give itself a new ID by rewiring them.

The metal revision takes release 1.2's final database and changes only its
wiring, by a change list in ``eco/metal/``. The list is derived from the
metal revision's synthesized netlist. The changed nets are routed in a
session of their own from the DEF, with every other net held as special
wiring, and their wiring is spliced into the patched DEF, because the router
moves neighbouring wires when it routes a few nets in the full design. No
cell is added, removed, moved or resized.


Timing
------

The clocks, port budgets and timing exceptions of both modes are given in
:doc:`plan_timing`. The results below are at the slow corner (1.08 V, 125 C)
with 5% derates and ideal clocks up to placement. From the clock tree on,
clocks are propagated and hold is the worst of ``func`` and ``shift`` at the
slow and fast corners.

.. list-table::
   :header-rows: 1
   :widths: 30 12 20 16 10 12

   * - Stage
     - Commit
     - ``clk_pix`` setup (ns)
     - ``clk_fab`` setup (ns)
     - Hold (ns)
     - Run record
   * - placement, seed 1
     - 9059082
     - +0.065
     - +1.728
     - not judged
     - 1
   * - placement, seeds 1, 2 and 3
     - b550c3c
     - +0.027, −0.034, +0.005
     - +1.736, +1.464, +1.580
     - not judged
     - 2
   * - clock trees, after repair
     - 0475711
     - +0.696
     - +1.951
     - +0.090
     - 3

The records are "Read words merged in the channels" (1), "Refill and
alignment paths closed in the RTL" (2) and "Clock trees on the placed
design" (3). The worst paths left after placement come from placement and
not from logic depth. The first global routes overflowed by 66,000 to 73,000
tracks at the west column's channel exits (run record "First global route on
the clock trees"). With the channel regions dropped after placement, the wider
west channels and the router's estimate scaled to the extracted capacitance,
the global route of 452b17d ends 635 tracks over the adjusted capacity, all on
edges with free tracks, and detailed routing ends with no violation. On
extracted wires setup is met by +0.410 ns and hold by +0.086 ns (run record
"First clean route: tie cells back in the channels").

On the frozen outline the base's global route ends 2,257 tracks over the
adjusted capacity and detailed routing again ends with no violation. Sign-off
reads setup at +0.412 ns and hold at +0.107 ns (run record "Base on the frozen
outline signed off"). The routed clk_pix tree reads 0.277 ns of register skew
and leads two SRAMs by 0.281 ns, a little outside the limits in
:doc:`plan_timing` (run record "Clock tree limits on the routed base").

A clock ECO stage between routing and the timing ECO measures the trees on
extracted wires and puts one ``sg13g2_buf_4`` after the driver of each leaf
that arrives more than 0.22 ns before its clock's latest register, or less
than 0.33 ns after its SRAM's clock for a read register, where the leaf has
room for the delay. On the base it delayed 29 leaves by about 0.12 ns:
register skew 0.217 ns, least SRAM advance 0.325 ns, and sign-off reads
setup at +0.444 ns and hold at +0.102 ns (run record "Clock ECO on the routed
design"). In the final revision's fuller rows the legalizer put such buffers
hundreds of microns from their drivers, which spread the registers further.
The stage therefore puts a cell in only where a row within 20 um of the
leaf's driver has room for it, takes ``sg13g2_dlygate4sd1_1`` where one
buffer's delay is too little, and elsewhere makes the driver a smaller
buffer in its own place. On the final revision it delayed 41 leaves, 17 of
them by a smaller driver: register skew 0.224 ns on the final stage (run
record "Clock ECO on the final revision's full rows").

.. toctree::
   :hidden:

   plan_timing
