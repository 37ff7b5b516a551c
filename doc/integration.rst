Integration notes
=================

bulbul_hr is a hard block in IHP SG13G2 with an L-shaped outline. The chip
holds two instances, one for each half of the panel, and each one wraps
around the south and west sides of its motion-compensation block, which sits
in the notch. The block is timed at the slow corner (1.08 V, 125 C) for setup
and at every corner for hold. Its ports and registers are specified in
:doc:`interface`, and its design in :doc:`plan`.

Outline
-------

The block's footprint is an L, a rectangle in the ratio 1.4:1 with its
north-east quarter left free for the motion-compensation block. The die
rectangle that encloses it is larger than the block, and the notch belongs to
the chip. The notch is blocked in the block on every layer from Metal1 to
TopMetal1. The outline is identical in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - die rectangle (``W`` × ``H``)
     - 3,175.68 × 2,268.00 um, 7.20 mm2
   * - notch, north-east corner
     - 1,587.84 × 1,134.00 um
   * - inner corner of the notch, from the south-west corner
     - (1,587.84, 1,134.00) um
   * - footprint, the L
     - 5.40 mm2
   * - keep-out of cells and macros from every edge, the notch included
     - 30.24 um

The block's LEF view is the bounding rectangle. Its L shape must be given on
the OVERLAP layer, and its routing obstructions must cover the L only, so
that the chip's placer and router can use the notch.

Pins
----

Signal pins lie on the die edge, on Metal3 along the edges that run north to
south and on Metal2 along the edges that run east to west. Within a group the
pins follow the dictionary order of their names (``ahb_addr[0]`` to
``ahb_addr[11]``, then ``ahb_rdata[0]``), from the first pin northwards or
eastwards.

.. list-table::
   :header-rows: 1
   :widths: 18 38 10 22 12

   * - Edge
     - Pins in order
     - Layer
     - First pin
     - Step (um)
   * - notch, west
     - ``clk_pix``, ``rst_pix_n``, ``mv_*``
     - Metal3
     - y = 1,144.08, 10 um north of the inner corner
     - 1.68
   * - notch, south
     - ``ip_*``
     - Metal2
     - x = 1,597.92, 10 um east of the inner corner
     - 1.92
   * - east, below the notch
     - ``px_*``
     - Metal3
     - y = 934.08, 200 um south of the notch
     - 1.68
   * - south
     - ``rf_prev_*``
     - Metal2
     - x = 824.64, in the gap east of the west column of SRAMs
     - 0.96
   * - south
     - ``rf_next_*``
     - Metal2
     - x = 1,860.00, in the first gap of the south leg
     - 0.96
   * - west
     - ``clk_fab``, ``rst_fab_n``, ``ahb_*``, ``scan_*``
     - Metal3
     - y = 1,360.80, at 0.6 ``H``
     - 1.68

The positions are in um from the block's south-west corner. The floorplan
step writes the pin order file ``build/bulbul_hr/floorplan/bulbul_hr.pins``,
which goes to the neighbours with the hand-off views. It has one line per pin
bit (335 in all) with the pin name, its edge, its layer and the centre of its
shape in um from the south-west corner, in the order of the table above.

Supplies
--------

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps. They are
5.0 um wide, run north to south over the L up to the notch, and repeat every
100 um for each net. The block routes signals on Metal1 to Metal5 and its supply on
TopMetal1, so the chip must not route over the block below TopMetal2.

The chip is assumed to run TopMetal2 straps east to west over the block, 5.0 um
wide or more, with the straps of each net at most 200 um apart, and to drop a
TopVia2 array of at least four cuts at every crossing of a TopMetal2 strap with
a TopMetal1 strap of the same net. The block's static drop is signed off from
these crossings, within 2% of the supply on each rail. The chip's own drop up
to the crossings adds to it and must come out of the chip's share of the
supply tolerance.

.. list-table:: Supply figures (estimate)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - power at 1.2 V, 25 C, 155 MHz, every line active
     - 198 mW
   * - current per rail
     - 165 mA
   * - current through one feed at the assumed pitch
     - 1.2 mA
   * - block drop from the feeds
     - 0.7 mV

Clocks and resets
-----------------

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
   * - ``rst_pix_n``
     - Asynchronous, active low, asserted and released at any time. The
       block releases its pixel domain two ``clk_pix`` edges after the pin
       rises.
   * - ``rst_fab_n``
     - Active low, asserted asynchronously and released synchronously to
       ``clk_fab`` by a register on that clock, within the fabric port
       budget. The block uses it without a synchronizer. It must stay low
       for at least four ``clk_pix`` cycles (three ``clk_fab`` cycles),
       because the pixel side sees it through a synchronizer.

The port budgets are counted from the mean clock arrival at the block's
registers. They are listed in :doc:`plan_timing`, section Port budgets.

AHB-Lite port
-------------

The register port is an AHB-Lite slave on ``clk_fab``. The chip's decoder
drives ``ahb_sel`` for a 4 KB window and passes the low 12 address bits. Only
word transfers are accepted, and every other size gets the two-cycle ERROR
response. The slave inserts no wait state on OKAY. The registers and the bus
rules are in :doc:`interface`, sections Registers and Bus rules. The block
has no interrupt, so software polls STATUS and reads the counters, which lag
the pixel domain by at most 40 fabric cycles.

Scan
----

Scan is full, with 16 chains from ``scan_in[i]`` to ``scan_out[i]`` and at
most 2,000 flops in a chain. Chains 0 to 14 are clocked by ``clk_pix`` and
chain 15 by ``clk_fab``. In shift mode ``scan_mode`` and ``scan_en`` are 1 and
both clock ports carry the 25 MHz scan clock. The reset synchronizer is then
bypassed, so ``rst_pix_n`` must be held high during shift like ``rst_fab_n``.
``scan_en`` and ``scan_mode`` are 0 in functional operation. Only shift is timed, so a
capture at the functional clock rate is not covered by the block's sign-off.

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
each line of 256 words, which the block takes at up to 0.75 words per cycle
during a line and one word per cycle between lines. ``rf_*_ready`` comes from
a register, so a held stream may have had up to two more words taken into the
port's buffer, where they wait until the rule allows them. A stream that falls behind makes the block pass lines
through and count them in UNDERRUN.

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

Hand-off
--------

The Makefile builds the hand-off views of both revisions: GDS, LEF, Liberty,
the netlist, SPEF and the SDC of each mode, with the pin order file. The
final revision keeps the base's outline, pins, SRAM placement and power grid,
so the chip floorplan does not change between them.
