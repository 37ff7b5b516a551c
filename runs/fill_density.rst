Fill for the kit's density rules
================================

The flow filled the rows with the kit's filler cells and drew no other fill,
and sign-off did not run the kit's density rules. The kit's density deck was
run alone on the routed GDS of 452b17d (3,175.68 x 2,268.00 um, the outline
before the frozen one). It broke 14 rules with 151 markers. Without a
boundary shape the deck takes the layout's extent as the chip area, so the
notch counts as empty area in every global figure and every window inside
the notch reads 0%::

    No prBoundary found. Using layout extent for chip area: 7202442.239999999 um^2.
    Activ      Density % = 24.64%  [Min = 35.00%,  Max = 55.00%]
    Metal2     Density % = 14.47%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % =  7.12%  [Min = 25.00%,  Max = 70.00%]

Over the L alone the drawn shapes still fall short on Activ and on every metal
(table below).

Fix
---

``flow/fill.py`` adds fill to the block's top cell after the GDS merge. It
takes the die area and the notch from the DEF (the notch is the blockage on
every routing layer) and draws that L on prBoundary (189/0), which the density
deck takes as the chip area in place of the extent. Note that a chip's GDS
then holds two boundary shapes. The deck merges them, and the chip's own
encloses the L.

Each layer is filled in tiles of about 200 um. A grid of large boxes goes
first, and small boxes placed freely then take the gaps between the wires.
Every box is moved onto the 5 nm grid.

.. list-table::
   :header-rows: 1

   * - Layer
     - Grid box (um)
     - Gap box (um)
     - Space between boxes (um)
     - Space to drawn shapes (um)
     - Kept out of
   * - Activ
     - 3.4 x 3.4
     - 1.4 x 1.4
     - 1.6
     - 1.5
     - every cell and macro
   * - Metal1 to Metal4
     - 2.0 x 2.0
     - 1.0 x 1.0
     - 0.6
     - 0.5
     - the SRAMs
   * - Metal5
     - 2.0 x 2.0
     - 1.0 x 1.0
     - 0.6
     - 0.5
     -
   * - TopMetal1
     - 5.0 x 5.0
     - 5.0 x 5.0
     - 3.0
     - 3.0
     -

Fill also stays 3 um inside the outline. GatPoly needs no fill (18.7% of the
L against at least 15%). TopMetal2 gets none, because it is the chip's layer.
Activ fill goes only where there is no cell, since sign-off allows no device
layer over a cell, and 1.5 um covers the filler's spaces to GatPoly, Cont,
NWell and PWell:block.

Results
-------

The deck was run again on the filled GDS. Global figures are in percent.
Window rules give the number of 800 um windows that broke them.

.. list-table::
   :header-rows: 1

   * - Rule
     - Limit
     - Before, die rectangle
     - Before, L
     - After, L
     - After, L, frozen outline
   * - AFil.g, Activ
     - >= 35
     - 24.64
     - 32.85
     - 35.60
     - 35.76
   * - GFil.g, GatPoly
     - >= 15
     - 14.04
     - 18.72
     - 18.72
     - 18.14
   * - M1.j
     - >= 35
     - 22.89
     - 30.53
     - 37.28
     - 38.13
   * - M2.j
     - >= 35
     - 14.47
     - 19.29
     - 31.28 (fails)
     - 31.23 (fails)
   * - M3.j
     - >= 35
     - 17.43
     - 23.24
     - 31.98 (fails)
     - 32.15 (fails)
   * - M4.j
     - >= 35
     - 18.58
     - 24.77
     - 39.03
     - 38.95
   * - M5.j
     - >= 35
     - 11.78
     - 15.70
     - 38.88
     - 38.47
   * - TM1.c
     - >= 25
     - 7.12
     - 9.50
     - 36.19
     - 36.17
   * - TM2.c
     - >= 25
     - 0
     - 0
     - 0 (fails)
     - 0 (fails)
   * - AFil.g2, windows
     - >= 25
     - 11
     -
     - 5
     - 5
   * - M1Fil.h to M5Fil.h, windows
     - >= 25
     - 12, 32, 27, 22, 35
     -
     - 5, 10, 9, 6, 6
     - 5, 14, 9, 6, 6

The "Before, L" column divides the areas of the first run by the L's area
(5,401,832 um2). The last column is the routed GDS of 590f082 on the frozen
outline (3,121.92 x 2,230.20 um), filled in the same way and not measured
before fill. No upper limit was broken before or after (AFil.g1 55%,
AFil.g3 65%, Mn.k 60%, MnFil.k 75%, TM1.d 70%). The fill step took 215 s
with 3 threads (356 s with one on the frozen outline) and added 1.41 million
boxes, and the GDS grew from 118 MB to 208 MB. The density deck took 42
minutes on 3 threads before and 46 minutes on one thread after.

What the block cannot meet
--------------------------

Three groups of rules still fail, and no fill within the kit's rules reaches
them in the block alone.

- TM2.c asks for 25% TopMetal2. The block has none, because TopMetal2 belongs
  to the chip.
- Windows that cross the notch's west or south edge. The deck counts the
  part of a window outside the boundary as empty, while its own report of
  the same windows gives 37% to 42% inside the block on Activ and Metal1.
  A window that is 42% block would need 60% inside it. A test layout with
  stripes of 40% on every layer, drawn only inside the same L, broke the
  same five windows on every layer. The five windows that
  reach furthest into the notch fail on Activ and on every metal, and on
  Metal2 and Metal3 some that reach less far fail as well. Without the
  boundary shape the windows inside the notch read 0%. These windows can
  only be judged at the chip, with the motion-compensation block in the
  notch.
- M2.j and M3.j, and the Metal2 and Metal3 windows over the logic west of the
  notch (x 800 to 1,600 um, 20% to 25% on both outlines). A box of
  the kit's least width (1 um) needs a gap of 1.84 um between wires, which is
  four free tracks at 0.48 um pitch, and the logic there leaves few. With
  the kit's least spaces (0.42 um to metal and between boxes) the fill step
  added 14.4% of the L on Metal2, which gives 33.7%. The route stage takes
  65% of the Metal2 tracks out of the global router's capacity, which keeps
  signal wires off that layer, and a route with more Metal2 was not tried.

DRC and shorts
--------------

The kit's main deck (extra rules off, density off, two processes) ran on the
filled GDS in 132 minutes. It found only ``metal1_pin_Offgrid``, 21,504
markers on the Metal1 pin shapes of the kit's SRAM layouts (5,376 pins of the
22 SRAMs off the 5 nm grid, four markers each). The offgrid table alone
found the same 21,504 on the GDS before fill. They are not fill, and
sign-off takes the kit's SRAMs as black boxes. The filler tables (AFil, GFil,
MFil, TM1Fil and TM2Fil) found nothing.

A script outside the flow then held every fill box against the drawn shapes
of its own layer, pins included: no box lies outside the L, in a keep-out or
off the 5 nm grid, and none touches a drawn shape or comes within 0.42 um of
one. The same script reported each of four boxes added to a copy for the
purpose (one on a TopMetal1 strap, one 0.3 um from it, one off the grid and
one inside an SRAM).

Sign-off's drc and lvs, with ``density = true`` in the decks table of a
copy of the configuration, ran on the filled GDS of 590f082 (``--only
drc,lvs -j 3``, 51 minutes). The drc check found nothing in the main rules
and failed on the density rules that the deck alone had found. The lvs
check passed with the fill in place::

    FAIL  drc          3 of 12 items passed, 2826 s
            fail rule/AFil.g2: 5 of '5.6. AFil.g2: Min. Activ coverage ratio ...
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' ...
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...
    PASS  lvs          11 of 11 items passed, 3064 s

The other failing items are rule/M1Fil.h to rule/M5Fil.h (5, 14, 9, 6 and 6
windows) and rule/M3.j. In the whole sign-off run of 590f082 without fill the
drc check took 2,225 s and the lvs check 1,999 s.

Not run: the kit's extra rules, which hold the filler's least widths and
spaces (AFil.a, AFil.b, MFil.a1, MFil.b, TM1Fil.a and TM1Fil.b, all of which
the sizes above keep clear of), and the timing effect of the fill. Sign-off extracts
from the DEF, which holds no fill, so the coupling of floating fill 0.5 um
from signal wires is not timed.
