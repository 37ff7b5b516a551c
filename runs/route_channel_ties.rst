First clean route: tie cells back in the channels
=================================================

On the netlist of 3da32f9 (seed 1) the trees met at both corners, and the
global route on them stopped with 69,360 tracks of overflow::

    Total          2986181       1515281           50.74%            16 / 15 / 69360
    global route: tightest area (705.6, 1425.6) to (734.4, 1454.4) um at 251% of what detailed routing can fill; 7.9% of the die above 100%

A map of the congestion report, binned by gcell, showed the horizontal
overflow in the last 250 um of every west channel and at both ends of every
south channel, and the vertical overflow at the north ends of the west gap and
the column gap. The nets named in the crowded gcells of the west channels were
mostly not the channel's own wires. Tie nets of the SRAM inputs made up 30,174
of the 71,431 net entries there, ahead of the read words (12,565) and the
write-data buffers (10,324).

Cause
-----

The 4,343 tie cells of the SRAMs (bit masks, BIST inputs and delay pins) had
1.46 m of wire, and 1,958 of them ran more than 300 um. They stood at the
channel ends and not beside their pins. The channels held the read registers
and nothing else (14% of their rows), because the legalizer keeps every cell
that is not a member of a region out of it. The pin channel regions of the
place stage therefore pushed every tie cell, hold delay and write-data buffer
of an SRAM pin out to the channel's ends, and each of them was wired back along
the channel.

Fix
---

Three changes were made, each judged at global route before the next:

- The place stage drops the pin channel regions after global placement. The
  read registers keep their places in the channels, and the cells of the SRAM
  pins are legalized beside those pins.
- The west channels take the 144 um that was left under the column, 121.8 um
  against 98 um, in the same outline. Their wires all leave at the east end,
  where the overflow stood after the first change. A soft placement blockage
  one gap wide (112 um) stands in front of each west channel.
- The route stage scales the layer capacitance by 1.79 for its estimates. The
  first extraction of a routed database read 1,302 pF of wire against 726 pF
  estimated on the same routes, with the same resistance (18.2 against
  19.6 Mohm in all), and the repair on the global routes had missed 309
  endpoints by up to 0.632 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Regions dropped
     - West channels and mouths
     - Extracted capacitance
   * - global route overflow (tracks)
     - 69,360
     - 1,450
     - 531
     - 635
   * - die above what detailed routing can fill
     - 7.9%
     - 0.3%
     - 0.1%
     - 0.1%
   * - tightest gcell
     - 251%
     - 113%
     - 107%
     - 107%
   * - global route wire length (m)
     - 13.28
     - not kept
     - 9.74
     - 9.70
   * - placed WNS clk_pix / clk_fab (ns)
     - 0.065 / 1.728
     - 0.097 / 1.178
     - -0.087 / 0.521
     - -0.087 / 0.521
   * - setup after the tree (ns)
     - not kept
     - 0.297
     - 0.653
     - 0.653
   * - router violations
     - not run
     - not run
     - 0
     - 0
   * - extracted setup, slow (ns)
     - not run
     - not run
     - -0.632 (309 endpoints)
     - 0.410
   * - standard-cell area at the last stage (mm2)
     - not kept
     - not kept
     - 1.797
     - 1.829

After the last change the global route ends 635 tracks over the adjusted
capacity of 563 gcell edges, and every one of them still has free tracks::

    Total          2969217       1062442           35.78%             2 /  6 / 635
    global route: 563 gcell edges over the adjusted capacity by 635 tracks, all with free tracks

The router accepts that, and detailed routing took 31 s on four threads and
ended with no violations. Its antenna step added 269 jumpers and 7 diodes,
and check_antennas then found no net or pin over the rules. The finish stage
placed 97,146 fill cells and merged the GDS from the kit's layouts.

.. list-table:: Timing on extracted wires
   :header-rows: 1

   * - Mode and corner
     - Setup (ns)
     - Hold (ns)
   * - func, slow
     - 0.410 (clk_fab 0.827)
     - 0.271
   * - func, fast
     - 1.383
     - 0.086
   * - shift, slow
     - 23.602
     - 0.271
   * - shift, fast
     - 27.145
     - 0.086

No net breaks a slew, capacitance or fanout limit.

Tried and not kept
------------------

A placement density of 0.56 in place of 0.62 spread the band and raised the
overflow to 1,064 tracks (118% near the inner corner), with placed clk_pix at
-0.148 ns. One soft blockage along the whole east edge of the west column, in
place of one in front of each channel, gave 1,308 tracks (123% in the column
gap) although placed clk_pix rose to +0.374 ns. Soft blockages half a gap deep
at both ends of every south channel, added to those of the west channels,
gave 1,001 tracks with placed clk_pix at -0.030 ns and extracted setup at
+0.089 ns.

Not checked
-----------

The overflow over the adjusted capacity is not zero. Most of what remains is
vertical, in the band at the west column's exits, at the inner corner of the
notch, and along the west edge where the bus and scan pins enter over the
column at 1.68 um pitch. The router placed 24.5% of the wire off the track
grid, which its own check passes, but sign-off's DRC and LVS have not been run
on this GDS. The capacitance ratio comes from one extraction and should be
measured again when the netlist changes much.
