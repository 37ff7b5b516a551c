Integration notes
=================

bulbul_hr is a hard block in IHP SG13G2 with an L-shaped outline. The chip
holds two instances, one for each half of the panel, and each one wraps
around the south and west sides of its motion-compensation block, which sits
in the notch. The block is timed at the slow corner (1.08 V, 125 C) for setup
and at every corner for hold. Its ports and registers are specified in
:doc:`interface`, and its design in :doc:`plan`. Both revisions have the same
outline, pins, SRAM placement and power grid, so the chip floorplan does not
change between them.

Outline
-------

The block's footprint is an L, a rectangle in the ratio 1.4:1 with its
north-east quarter left free for the motion-compensation block. The die
rectangle that encloses it is larger than the block, and the notch belongs to
the chip. Inside the block, cells and macros keep the core margin from every
edge of the L, the notch edges included.

The abstract (LEF) is the die rectangle with its obstructions on Metal1 to
TopMetal1 cut to the L, and the L is also given on the OVERLAP layer. The chip's
placer can therefore put the motion-compensation block in the notch, and its
router can use every layer there. Over the L the chip routes on TopMetal2
only.

Each signal pin of the abstract carries the antenna figures of the block's
side of its net: the metal and cut areas on each layer, the gate
area of an input and the diffusion area of an output. The chip's router
needs them to check and repair the nets that cross the block's edge. Inputs
that drive no gate (``ahb_trans[0]``, ``ahb_wdata[31:12]`` and
``mv_data[39:36]``) carry no gate area. Inside the block, both revisions'
GDS also pass the kit's antenna rules when a driver is counted as
protection only where it joins the gate on the layer checked or below (run
record "Sign-off from clean checkouts").

The figures below depend on the layout. They are written by
``make integration-figures`` from the hand-off views of one build folder, and
the table titles name the run and commit that they come from.

.. include:: integration_figures.inc

The pins on the two notch edges end on the notch edge, so the chip's router
reaches them from the notch.

Pins
----

Signal pins lie on the edges of the L, on Metal3 along the edges that run
north to south and on Metal2 along the edges that run east to west. Within a
group the pins follow the dictionary order of their names (``ahb_addr[0]`` to
``ahb_addr[11]``, then ``ahb_rdata[0]``), from the first pin northwards or
eastwards. The clock and reset of the pixel domain are at the notch's inner
corner, the refill streams enter the south edge through the gaps between the
SRAM columns, and the fabric clock, the AHB-Lite port and scan are on the west
edge. Positions are pin centres in um from the south-west corner of the die.

.. include:: bulbul_hr_pins.inc

The same order is kept in ``doc/bulbul_hr_pins.csv``, one line per pin bit
with its order, name, edge, layer and centre, for the neighbours' own pin
placement. The floorplan step writes the order to
``build/bulbul_hr/floorplan/bulbul_hr.pins``, and ``make pin-table`` writes
the committed table and file from it. ``make pins-check`` fails when the
committed file differs from what the floorplan wrote, and
``make handoff-final`` runs the same check on the final revision's
floorplan. Both revisions therefore give the same pin order, and the final
revision's sign-off holds its pins and their order to the base's floorplan
database in its frozen check.

``tests/cases/pin_order_swapped.sed`` is the check's failing case. It moves
``mv_data[0]`` behind ``mv_data[1]`` in a copy of the floorplan's file::

    make pins-check PINS_EDIT=tests/cases/pin_order_swapped.sed

On the layout of 39ac42d the check failed with::

    pin_table: doc/bulbul_hr_pins.csv:5 differs from build/bulbul_hr/handoff/checked.pins: committed '3,mv_data[0],notch_west,Metal3,1586.690,1147.440', built '3,mv_data[1],notch_west,Metal3,1586.690,1149.120'

Supplies
--------

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps, which
run north to south over the L and stop short of the notch (Layout figures).
The block routes signals on Metal1 to Metal5 and its supply on TopMetal1, so
the chip must not route over the block below TopMetal2. The SRAMs' array
supply is joined to ``VDD`` inside the block, and the block has no other
supply.

The chip must run TopMetal2 straps east to west over the block, 5.0 um wide or
more, and drop a TopVia2 array of at least four cuts at every crossing of a
TopMetal2 strap with a TopMetal1 strap of the same net. The block's static drop
is signed off with these crossings as its feed points.

.. list-table:: TopMetal2 straps assumed at sign-off
   :header-rows: 1
   :widths: 16 30 54

   * - Net
     - Pitch (um)
     - Centres, y in um from the south edge of the block
   * - ``VSS``
     - 200
     - 200, 400, 600 and so on up to the north edge
   * - ``VDD``
     - 200
     - 100, 300, 500 and so on up to the north edge

Each crossing of these straps with a TopMetal1 strap of the same net is a
feed point, so the feeds lie at the x of every TopMetal1 strap (Layout
figures) and the y of every TopMetal2 strap above. ``make power-sources``
writes them from the block's power grid to the sign-off configuration
(``signoff/bulbul_hr.power.toml``). The static drop is signed off for these
positions only. TopMetal2 straps at another pitch or offset need the drop to
be checked again with their own feed points.

IR-drop budget
~~~~~~~~~~~~~~

The specification allows the block a static drop of 2% of the supply on each
rail, 24 mV at 1.2 V, counted from the TopVia2 feeds. That is the block's
share of the chip's static drop budget. The chip's own drop from its supply
pads down to the feeds adds to it and must fit in the rest of the chip's
budget. The drop measured by sign-off at the power of the testbench's
sustained workload (Layout figures) leaves most of the block's share unused,
but only the 2% is held by sign-off, so the chip should plan with that.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Port
     - Requirement
   * - ``clk_pix``
     - 155 MHz pixel clock, shared with the motion-compensation block, the
       frame-store reader and the display back end, whose ports are all
       synchronous to it. It carries the 25 MHz scan clock in shift mode.
   * - ``clk_fab``
     - 100 MHz fabric clock, asynchronous to ``clk_pix``. It carries the
       25 MHz scan clock in shift mode.

Each clock has a tree of its own inside the block, from its pin to every
register and SRAM (Layout figures, clock insertion delay). The SRAMs are
clocked ahead of the registers, which gives their read paths the margin
described in :doc:`plan`, section Read path. The port budgets count from the
mean arrival at the block's registers, so the chip sees each port as if its
register were clocked that mean insertion delay after the clock pin. To line
the block's port registers up with the neighbours' registers, the chip's
tree must reach ``clk_pix`` earlier by the mean insertion delay of the
registers at each corner. Each timing model gives the shortest and longest
clock path from each clock pin, the SRAMs included, against the clock's slew
at the pin.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Port
     - Requirement
   * - ``rst_pix_n``
     - Asynchronous, active low, asserted and released at any time, low for
       at least one ``clk_pix`` cycle. The block releases its pixel domain
       two ``clk_pix`` edges after the pin rises.
   * - ``rst_fab_n``
     - Active low, asserted asynchronously and released synchronously to
       ``clk_fab`` by a register on that clock, within the fabric port
       budget. The block uses it without a synchronizer. It must stay low
       for at least four ``clk_fab`` cycles, because the pixel side sees it
       through a synchronizer and the acknowledges that return to the fabric
       must be 0 again before the release.

Each domain needs its own clock running to leave reset, and ``clk_pix``
must also run while ``rst_fab_n`` is low, because the pixel side of both
handshakes sees the fabric reset through a synchronizer. The domains need no
order. At power-up both resets are held low until both clocks run, and may
then be released in either order. Software must wait until it reads
PIX_IN_RESET as 0 before it writes COMMIT, since a COMMIT while the pixel
domain is in reset is refused.

Each domain may also be reset alone at any time, in mid-traffic. While the
pixel domain is in reset, both ``rf_*_ready`` are 0, pixel beats are dropped
and ``px_valid`` is 0. After it, the pixel path passes pixels through until
the next start of frame, and the refill streams discard words until their
own ``sof``. A fabric reset alone leaves the pixel traffic running with the
last settings taken. The effect of each reset is given in :doc:`interface`,
section Resets.

Scan and test modes
-------------------

The block has two modes. In the functional mode ``scan_en`` and
``scan_mode`` are 0. In shift mode both are 1 and both clock ports carry the
25 MHz scan clock. Clock gates are then enabled through their test enable
and the pixel reset synchronizer is bypassed, so ``rst_pix_n`` and
``rst_fab_n`` must be held high during shift.

Scan is full, with 16 chains from ``scan_in[i]`` to ``scan_out[i]`` and at
most 2,000 flops in a chain. Chains 0 to 14 are clocked by ``clk_pix`` and
chain 15 by ``clk_fab``. Only shift is timed, so a capture at the functional
clock rate is not covered by the block's sign-off. The SRAMs' BIST inputs are
tied off inside the block, so the memories have no test access of their own
at the block's pins.

Port budgets
------------

A budget is the delay outside the block that the chip may use, counted from
the mean clock arrival at the block's registers. The minimum delay of every
port is 0. Inputs are assumed to be driven by ``sg13g2_buf_4`` (the clock
ports by ``sg13g2_buf_8``), and every output drives 20 fF.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 22 34 12 16 16

   * - Interface
     - Ports
     - Clock
     - Input (ns)
     - Output (ns)
   * - vector and interpolated pixel
     - ``mv_*``, ``ip_*``
     - clk_pix
     - 2.3
     -
   * - refill streams
     - ``rf_*_valid``, ``rf_*_sof``, ``rf_*_data``, ``rf_*_ready``
     - clk_pix
     - 3.2
     - 3.2
   * - output pixel stream
     - ``px_*``
     - clk_pix
     -
     - 2.9
   * - AHB-Lite
     - ``ahb_*``
     - clk_fab
     - 5.0
     - 5.0
   * - fabric reset
     - ``rst_fab_n``
     - clk_fab
     - 5.0
     -
   * - scan, pixel chains
     - ``scan_in[0]`` to ``[14]``, ``scan_out[0]`` to ``[14]``
     - clk_pix
     - 1.0
     - 1.0
   * - scan, fabric chain
     - ``scan_in[15]``, ``scan_out[15]``
     - clk_fab
     - 1.0
     - 1.0

In shift mode every input and output has 10.0 ns on the 40 ns scan clock.
``rst_pix_n`` has no budget in the functional mode, because it only reaches
the reset synchronizer there. The budgets inside the block and the timing
exceptions are given in :doc:`plan_timing`.

AHB-Lite port
-------------

The register port is an AHB-Lite slave on ``clk_fab``. The chip's decoder
drives ``ahb_sel`` for a 4 KB window and passes the low 12 address bits. Only
word transfers are accepted, and every other size gets the two-cycle ERROR
response. The slave inserts no wait state on OKAY. The registers and the bus
rules are in :doc:`interface`, sections Registers and Bus rules. The block
has no interrupt, so software polls STATUS and reads the counters, which lag
the pixel domain by at most 40 fabric cycles.

Neighbours
----------

The motion-compensation block drives ``mv_*`` and ``ip_*`` at one pixel per
cycle, with ``mv_valid`` equal to ``ip_valid``. A line is exactly 1,024 pixels
in consecutive cycles, gaps fall only between lines, and a frame has HEIGHT
lines. These streams have no ready, because the block never stalls.

The display back end takes ``px_*`` in every cycle in which ``px_valid`` is
high, 32 cycles after the matching input beat. There is no ready on this
stream either.

The frame-store reader drives the two refill streams. Each stream must run
ahead of the pixel stream. Line ``l + 4`` of both frames must be in the block
when the first beat of line ``l`` arrives, and the block takes the words of a
line only once the pixel path has fetched the line six lines above it, up to
two cycles later than that. This leaves a window of about one line period for
each line of 256 words, which the block takes at no less than 0.607 words
per cycle during a line (eight candidates, a static scene with its runs
clamped at column 0) and at one word per cycle between lines. ``rf_*_ready`` comes from
a register, so a held stream may have had up to two more words taken into the
port's buffer, where they wait until the rule allows them. A stream that
falls behind makes the block pass lines through and count them in UNDERRUN.

The next frame's lines 0 to 5 are taken only after the pixel path has
finished its frame, and line 0 of the next frame is processed only if lines 0
to 4 are already written. The reader should therefore present each stream's
start-of-frame word as soon as the previous frame's last word has been
taken. At one word per cycle the five lines take 1,280 ``clk_pix`` cycles
(8.3 us), both streams at once, so the vertical blanking between the last
pixel of a frame and the first pixel of the next must be at least 1,300
cycles. With shorter blanking the first lines of the frame pass through and
count in UNDERRUN.

After a pixel reset, and at start-up, the reader should begin each stream
with the start-of-frame word of the frame that the pixel stream will start
next. The block then fills that frame's lines 0 to 5 before the pixel start of
frame. ``rf_*_ready`` comes from a register and rises one cycle after the
pixel domain leaves reset.

Revisions
---------

The base revision ships first, as the base ECO: the base's signed-off layout
with one gate added on fill cells for the capture mend, by which no fetch
follows a skipped block capture. The final revision adds a chroma term to
each candidate's score, with its scale in the CSCALE register, which the
base reserves and reads as zero (:doc:`interface`, section Final revision).
Its release 1.2 has the capture mend in its own layout and carries spare
cells for fixes in metal alone, and the metal revision (release 1.3) is such
a fix: a frame at PHASE 0 passes through (:doc:`interface`, section Metal
revision). For the chip the three differ only in the items below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Item
     - Base ECO
     - Final (release 1.2)
     - Metal (release 1.3)
   * - ID register
     - 0x4842_0100
     - 0x4842_0101
     - 0x4842_0102
   * - CSCALE at 0x014
     - reads 0, writes are ignored
     - read and write, reset value 0
     - as the final revision
   * - a frame with ENABLE at 1 and PHASE at 0
     - processed
     - processed
     - passes through, with the same latency and flags
   * - netlist, parasitics and timing models
     - the base's, with one gate added and five nets routed again
     - its own, about 8% more logic on the match path, and 137 islands of
       spare cells
     - release 1.2's, with 18 nets changed
   * - outline, abstract, pins and pin order, SRAM placement, power grid
     - as in this page
     - identical to the base
     - identical to the base
   * - cells and their places, base layers
     - the base's, with the gate on the place of a fill cell
     - its own
     - identical to release 1.2
   * - pixel latency, port budgets, clocks, resets, scan ports and modes
     - as in this page
     - identical to the base
     - identical to the base
   * - scan chains
     - 16, chained by location, longest 1,236 flops
     - 16 on the same ports, the flops behind one clock gate chained
       together, longest 1,307 flops
     - as release 1.2

Spare cells
-----------

Release 1.2 holds 137 islands, each one row of 14 cells, 46.56 um wide and
named ``spare_NNN_KIND`` (NNN numbered from south to north and west to
east):

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Kind
     - Cell
     - Inputs tied to
   * - ``inv_a``, ``inv_b``
     - ``sg13g2_inv_1``
     - ``spare_NNN_low_a``
   * - ``nand2``, ``nor2``, ``and2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_and2_1``
     - ``spare_NNN_low_a``
   * - ``or2``, ``nor4``, ``xor2``
     - ``sg13g2_or2_1``, ``sg13g2_nor4_1``, ``sg13g2_xor2_1``
     - ``spare_NNN_low_b``
   * - ``mux2``, ``buf``, ``flop``
     - ``sg13g2_mux2_1``, ``sg13g2_buf_4``, ``sg13g2_dfrbp_1``
     - ``spare_NNN_low_c``
   * - ``tie_a``, ``tie_b``, ``tie_c``
     - ``sg13g2_tielo``
     - drive the nets above

Outputs are open, and the flip-flop's clock, data and reset are tied low.
The gates and ties are kept from the flow's repairs, and the flip-flop is on
no scan chain. The islands stand on a 140 um grid over the rows outside the
pin channels, one inside each channel mouth, and more at the edges of the
strips, so that every cell outside the pin channels lies within 86.8 um of
an island in a straight line. 5,095 cells in the eleven pin channels lie
farther than 100 um from any island, up to 728 um in the west column's
channels, and ``make REVISION=final ... floorplan-check`` lists them by
channel. The spares take 24,112 um2, and the final revision's utilization
is 64.4% with them (63.6% without). ID bits 7:0 come from one kept tie cell
each (``u_regs.id_bit[N].u_tie.g_tie.u_cell``).

With CSCALE at 0 the final revision gives the base's output pixels. The
figures above are the base's. The final revision's, written by ``make
final-integration-figures`` from its own hand-off views and whole sign-off
run, follow. Its outline, pins, straps and SRAMs are the base's, and its
clock insertion delays, timing models and power are its own.

.. include:: integration_figures_final.inc

Hand-off views
--------------

``make handoff`` writes the views of the base revision to
``build/bulbul_hr/handoff/``, ``make handoff-final`` writes those of the
final revision to ``build/bulbul_hr_final/handoff/`` and ``make
handoff-metal`` those of the metal revision to
``build/bulbul_hr_metal/handoff/``. ``make handoff-base-eco`` writes the
base ECO's to ``build/bulbul_hr_base_eco/handoff/``. Each folder holds the
files below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``bulbul_hr.gds``
     - the layout, merged with the kit's cells and SRAMs, with filler cells
       and no metal fill, written without dates, so that a rebuild of the
       same layout gives the same checksum
   * - ``bulbul_hr.lef``
     - the abstract, with the L on OVERLAP and as obstruction on Metal1 to
       TopMetal1
   * - ``bulbul_hr_slow.lib``, ``bulbul_hr_typical.lib``,
       ``bulbul_hr_fast.lib``
     - the timing model of each corner (slow 1.08 V 125 C, typical 1.2 V
       25 C, fast 1.32 V −40 C, with the SRAMs' fast view at −55 C) in the
       functional mode, each written in a
       session of its own from the extracted layout and from the
       functional constraints without their driving cells
   * - ``bulbul_hr.v``
     - the routed netlist, without fill cells
   * - ``bulbul_hr_slow.spef``, ``bulbul_hr_typical.spef``,
       ``bulbul_hr_fast.spef``
     - the parasitics of each corner, extracted with the kit's rules, with
       the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
       corner
   * - ``bulbul_hr_func.sdc``, ``bulbul_hr_shift.sdc``
     - the constraints of each mode, written by the timer after reading the
       committed ones on this layout, so that every port budget names the
       register of mean arrival as its reference pin
   * - ``bulbul_hr.pins``
     - the pin order that the floorplan step wrote

Density is judged at the chip, because the block alone cannot meet the
kit's density rules: its Metal2 and Metal3 stay under 35% even when filled,
TopMetal2 is the chip's, and the windows that reach into the notch count it
as empty. For a chip that takes the block filled, ``make fill-gds`` and
``make final-fill-gds`` write ``bulbul_hr_filled.gds`` beside each
revision's final GDS, with Activ and Metal1 to TopMetal1 fill inside the L
and 3 um from its edges, none over a cell on Activ and none over an SRAM
on Metal1 to Metal4 (run record "Fill for the kit's density rules"). The
parasitics and timing models leave that fill out.

The kit's calibrated extraction rules are a nominal set. Its maximum and
minimum rule sets, which come from another extractor, put the capacitance of
a wire about 11% above and below it, so the slow and fast files scale the
nominal capacitance by that spread and leave the resistance as it is. These
are the same RC corners at which sign-off times the block, so the models
agree with the signed-off timing. The models are written from constraints
without ``set_driving_cell``, because a model would otherwise count the
clock port's driver into every arc. Path exceptions given with ``-through``
or ``-to`` are left out of a model, so it can be slightly pessimistic across
the two clock domains.
