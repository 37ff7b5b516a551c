Clock ECO on the final revision's full rows
===========================================

The clock ECO stage brought the base's trees within the timing plan's clock
tree limits, but it left the final revision's as they were: its trial there
spread the registers over 0.757 ns, because the legalizer put the new buffers
210 to 470 um from their drivers (run record "Clock ECO on the routed
design"). The final revision's routed ``clk_pix`` tree kept 0.350 ns of
register skew against 0.25, listed in ``signoff/pending``. This run finds
where the rows had no room and delays those leaves without a new cell.

Measurement
-----------

The routed database of the final revision (route stage, byte for byte that
of the signed-off layout) was read with the flow's extraction at the slow
corner, and the registers of ``clk_pix`` were grouped by the leaf net at their
clock pins. Its 19,596 registers arrive from 1.451 to 1.799 ns. The late side
is broad, 3,129 registers after 1.70 ns, and the early side thin:

.. list-table:: Leaves whose first register arrives before a time
   :header-rows: 1

   * - Before
     - Distance from the latest register
     - Leaves
     - Registers
   * - 1.549 ns
     - 0.25 ns, the limit
     - 4
     - 21
   * - 1.559 ns
     - 0.24 ns
     - 9
     - 46
   * - 1.579 ns
     - 0.22 ns, the stage's aim
     - 40
     - 201

The four below the limit are ``clknet_leaf_1805_clk_pix`` (4 registers,
1.451 ns), ``clknet_leaf_1338_clk_pix`` (5, 1.455 ns),
``clknet_leaf_83__001391_`` (8, 1.525 ns) and ``clknet_leaf_70_clk_pix``
(4, 1.541 ns).

The share of row length that cells take in a window of 50 x 40 um round
each driver shows where the legalizer had no room:

.. list-table::
   :header-rows: 1

   * - Driver's window
     - Row length (um)
     - Taken
     - Most of it
   * - ``clkbuf_leaf_83__001391_`` at (3,020.2, 820.3)
     - 550
     - 100%
     - 33 scan flops, 21 buffers
   * - ``clkbuf_leaf_82__001391_`` at (3,043.2, 933.7)
     - 550
     - 100%
     - 36 scan flops, 21 buffers
   * - ``clkbuf_leaf_85__001391_`` at (3,041.8, 695.5)
     - 550
     - 100%
     - 38 scan flops, 12 buffers
   * - ``clkbuf_leaf_1805_clk_pix`` at (437.8, 1,697.2)
     - 350
     - 22%
     - ties, 4 scan flops
   * - ``clkbuf_leaf_1338_clk_pix`` at (1,447.2, 200.3)
     - 550
     - 4%
     -

The leaves of the clock gate ``__001391_`` lie at the east edge of the south
leg, in rows that placement filled. The picture shows that corner of the
final layout built from e5c0202, x 2,920 to 3,122 um and y 660 to 960 um,
cells and clock wires, the core margin black at the right (``make
final-rows-image``):

.. image:: images/final_east_rows.png
   :width: 360
   :alt: full rows of scan flops and buffers at the east edge of the south leg, with the clock wires

Trials
------

Each trial ran the stage of 3774d64 on that routed database with an aim of
0.24 ns (nine leaves) and one cell type for every leaf. The delay is that
added to the first register of the three clk_pix leaves with room; the
distance is that of the buffers of the three ``__001391_`` leaves from their
drivers after legalization.

.. list-table::
   :header-rows: 1

   * - Cell
     - Delay added, leaves 1805, 1338, 70 (ns)
     - Distance, ``__001391_`` leaves (um)
     - ``clk_pix`` after the stage
   * - ``sg13g2_buf_4``
     - 0.103, 0.100, 0.103
     - 221 to 390
     - 1.554 to 1.860 ns, skew 0.306 ns
   * - ``sg13g2_buf_2``
     - 0.096, 0.097, 0.096
     - 220 to 364
     - 1.547 to 1.938 ns, skew 0.392 ns
   * - ``sg13g2_buf_1``
     - 0.125, 0.135, 0.132
     - 138 to 310
     - 1.559 to 2.240 ns, skew 0.681 ns
   * - ``sg13g2_dlygate4sd1_1``
     - 0.235, 0.241, 0.238
     - 221 to 390
     - 1.559 to 2.285 ns, skew 0.726 ns

Where the rows had room the cells stood 1.9 to 8.5 um from their drivers
and delayed the leaf as on the base. Every trial's latest registers were
those of the ``__001391_`` leaves whose cells went far. With one
``sg13g2_buf_4`` the two earliest leaves would end only 0.005 and 0.006 ns
inside the limit, which the ECO stage's resizing could take back.

Change
------

The stage (``flow/clock_eco.tcl``, commit 190b0a4) now

- takes the fastest cell of a list in ``flow/settings.tcl`` whose delay
  covers the leaf's lateness: ``sg13g2_buf_4`` (0.10 ns) or
  ``sg13g2_dlygate4sd1_1`` (0.23 ns), from the trials above. A leaf is
  delayed only where its latest register has that delay and 0.05 ns more
  before the clock's latest register, as before for the buffer;
- puts the cell in only where a row holds a free stretch of its width within
  20 um (``clock_eco_reach``) of the leaf's driver, counted from the placed
  cells before legalization, and stops with an error if the legalizer still
  puts one further away;
- elsewhere makes the driver a smaller buffer in its own place, with the
  routed wires still read: the largest of ``sg13g2_buf_16`` down to
  ``sg13g2_buf_1`` that brings the leaf's first register to the aim, or the
  smallest that keeps its latest register 0.05 ns before the clock's latest
  and, since commit e5c0202, its loads' clock slew within 0.20 ns at the
  slow corner (section "Clock slew" below). The driver's nets are routed
  again;
- runs one round on both revisions (``clock_eco_rounds`` was 0 for the final
  revision).

The base's leaves all need less than one ``sg13g2_buf_4`` and all have room,
so the base's clock ECO, ECO and final DEFs are byte for byte those of
3774d64 (clock ECO stage ``82589ef6bb35ac9d``, final ``76fa41dd29281a7d``).

The ECO stage now also writes its last extraction as ``bulbul_hr.spef``, so
the clock tree check reads extracted wires on that stage as on the final
one; CI judges the final revision's trees on the ECO stage.

Results
-------

.. list-table:: Final revision, slow corner, the flow's extraction
   :header-rows: 1

   * - Figure
     - Routed, before
     - Clock ECO stage of 190b0a4
     - Clock ECO stage of e5c0202
     - Limit
   * - ``clk_pix`` registers
     - 1.451 to 1.799 ns, skew 0.348 ns
     - 1.577 to 1.799 ns, skew 0.222 ns
     - 1.562 to 1.799 ns, skew 0.237 ns
     - 0.25
   * - ``clk_fab`` skew
     - 0.019 ns
     - 0.019 ns
     - 0.019 ns
     - 0.25
   * - leaves delayed by ``sg13g2_buf_4``
     -
     - 22
     - 22
     -
   * - leaves delayed by ``sg13g2_dlygate4sd1_1``
     -
     - 2 (1338 and 1805, to 1.696 and 1.686 ns)
     - 2, the same
     -
   * - drivers made smaller in place
     -
     - 17: 12 ``sg13g2_buf_1``, 4 ``sg13g2_buf_2``, one ``sg13g2_buf_8``
       made ``sg13g2_buf_4``
     - 17: 8 ``sg13g2_buf_1``, 8 ``sg13g2_buf_2``, one ``sg13g2_buf_8``
       made ``sg13g2_buf_4``
     -
   * - slowest clock pin, slow corner
     - 0.119 ns
     - 0.270 ns
     - 0.197 ns
     - 0.20 (the stage's)
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
     -

The 17 drivers made smaller serve seven ``clk_pix`` leaves (480, 517 to 520,
1087 and 1088) and ten leaves of the clock gates ``__001391_`` and
``__001387_``. With the slew limit, seven of the gated leaves take
``sg13g2_buf_2`` where they took ``sg13g2_buf_1``, and their first
registers arrive a little before the aim, at 1.562 ns and later. The project's
clock tree check on the final stage reads ``clk_pix`` at 1.563 to 1.799 ns,
skew 0.235 ns, and every SRAM's advance within its limits.

ECO stage and the capacitance limit
-----------------------------------

The first whole sign-off run on this layout (commit 190b0a4, stopped after
the check) failed one item::

    FAIL  electrical   17 of 19 items passed, 388 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer12552/X 301.3 fF (at most 300)

``rebuffer12552`` is a ``sg13g2_buf_1`` from the placement stage's repair.
The ECO stage's repair had held its net at 0.212 pF of nominal wire, inside
its margin of 15%, but the detailed route after the hold repair (71 hold
buffers, 389 nets routed again) lengthened it to 0.262 pF, and sign-off's
slow corner reads the capacitance 12% above nominal. The ECO stage now
repairs the slew and capacitance limits again on its last extraction, with
the same margin, and routes the changes, until a round changes nothing
(commit a4c821c). On the final revision the first round changed 6 cells
(3 on the layout of e5c0202) and the second nothing; setup and hold in the
stage stayed at +0.158 and +0.027 ns. The base's ECO stage keeps its routed design as it is, as before.

Clock slew
----------

The second whole sign-off run (commit a4c821c, with the ECO stage's limit
rounds) passed the electrical check and failed one check::

    FAIL  clocks       11 of 13 items passed, 819 s
            fail slew/func/typ_1p20V_25C: 172.73 ps (at most 150), u_runbuf.g_half[0].g_run[4].run[461]$_DFF_P_/CLK; 8 of 19802 pins over

The eight pins are the registers of ``clknet_leaf_80__001391_``, whose
driver the stage had made ``sg13g2_buf_1``. In the flow's extraction they
read 0.270 ns at the slow corner, 1.57 times sign-off's typical figure. The
next were the leaves 84, 82 and 66 of the same gate (0.236, 0.227 and
0.222 ns), all behind drivers made ``sg13g2_buf_1``; the routed trees'
slowest clock pins before the stage read 0.119 ns (final revision) and
0.135 ns (base). The stage now takes a smaller driver only while its loads'
slew stays within 0.20 ns at the slow corner, about 128 ps at the typical
corner, and stops if a leaf that it delayed ends over that (commit e5c0202).
Run on the same routed database from a copy of the flow whose settings held
``clock_eco_slew`` at 0.15 ns, the stage took ``sg13g2_buf_2`` for most of
the full rows' drivers, left two leaves as they were, and then stopped on a
leaf with a new delay cell::

    Error: clock_eco.tcl, 336 clock_eco: clknet_leaf_1338_clk_pix has a clock slew of 0.169 ns, over 0.150 ns

The stage's other new stop, on a cell that the legalizer puts beyond the
reach of its driver, has not been seen to fire: no input was found that
gives a row room within the reach and still makes the legalizer put the
cell further away.
The run's other checks passed, among them setup, hold, IR drop, DRC, LVS
and routing. Its figures were written to ``runs/signoff.csv`` by
``--record`` although the run failed; that file was restored.

Sign-off
--------

The whole sign-off run with ``--record`` on the final revision built from
e5c0202 (``make final-signoff``, ``-j 8``, 22 minutes) gave SIGNOFF PASS with
30 checks passed, its frozen check comparing it with the base. The project's
checks on the same build passed: the equivalence proof of the final stage's
netlist, the floorplan check, the clock tree check, the pin order check, the
four-state reset simulation of the routed netlist and the scan shift
simulation::

    PASS  skew clk_pix     19596 registers at 1.563 to 1.799 ns, mean 1.660 ns, skew 0.235 ns (limit 0.25)
    PASS  skew clk_fab     206 registers at 0.695 to 0.714 ns, mean 0.703 ns, skew 0.019 ns (limit 0.25)
    clock tree: 2 clocks, 22 SRAMs, 0 failing
    PASS  clocks       13 of 13 items passed, 689 s
    PASS  routing      6 of 6 items passed, 928 s
    PASS  drc          3 of 3 items passed, 1011 s
    PASS  lvs          11 of 11 items passed, 1029 s
    PASS  ir           2 of 2 items passed, 1057 s
    SIGNOFF PASS bulbul_hr_final: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Final revision, sign-off figures
   :header-rows: 1

   * - Figure
     - Built from 6eb54fb (before)
     - Built from e5c0202 (clock ECO)
   * - setup figure (worst of setup and recovery), func, slow corner
     - +0.133 ns
     - +0.116 ns (recovery)
   * - setup paths alone, func, slow corner
     - not kept
     - +0.226 ns
   * - setup, shift, slow corner
     - +22.923 ns
     - +24.899 ns
   * - hold, fast / slow corner
     - +0.051 / +0.214 ns
     - +0.051 / +0.214 ns
   * - clock slew, typical corner
     - not kept
     - 121.4 ps (at most 150)
   * - static IR drop, VDD / VSS
     - 0.177% / 0.175%
     - 0.177% / 0.175%
   * - power, typical corner
     - 185.1 mW
     - 185.2 mW
   * - standard-cell area
     - 1,946,220 um2
     - 1,946,460 um2
   * - wire length
     - 9,411,230 um
     - 9,411,350 um

Sign-off's setup figure, the worst of setup and recovery, is now the
recovery of ``u_refill_next.skid_valid`` from the pixel reset's second
stage, +0.116 ns, 0.017 ns less than before; the worst setup path proper,
from ``u_match.chroma_sad`` to ``u_match.score``, has +0.226 ns. The earlier
run's split between the two was not kept. ``runs/signoff.csv`` holds the new
figures of the final revision; the base's rows are those of its unchanged
layout. The row ``clock_tree_limits`` is taken out of ``signoff/pending``,
which lists nothing now, and CI and the whole run fail on a clock tree miss.

Release run
-----------

``signoff run --release`` on the same build of the final revision (``make
final-signoff SIGNOFF_FLAGS=--release``, 24 minutes) gave SIGNOFF PASS with
31 checks passed, its record check holding the figures of
``runs/signoff.csv``::

    PASS  routing      6 of 6 items passed, 974 s
    PASS  drc          3 of 3 items passed, 1120 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  lvs          11 of 11 items passed, 1183 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bulbul_hr_final: 31 passed; not applicable: rebuilt, levels, faults

The final revision with this clock ECO stage is release 1.1 of the final
revision. As at release 1.0, the kit's extra DRC rules and density were not
checked in it.

CI
--

A clean clone of 439ff26 passed ``.ci/run`` with an empty HOME in 862 s,
with a sign-off DRC run of four jobs beside it. It rebuilt byte for byte::

    bulbul_hr/place/bulbul_hr.def        ff9f09c44623bf25 (as at 590f082)
    bulbul_hr/final/bulbul_hr.def        76fa41dd29281a7d (as at 3774d64)
    bulbul_hr/final/bulbul_hr.v          86f021d25dede8e5 (as at 3774d64)
    bulbul_hr_final/eco/bulbul_hr.def    61e366581d58f3d6 (as signed off here)

and its clock tree checks passed on the base's final stage and on the final
revision's ECO stage, now read with that stage's extraction::

    PASS  skew clk_pix     18539 registers at 1.345 to 1.563 ns, mean 1.432 ns, skew 0.217 ns (limit 0.25)
    PASS  skew clk_pix     19596 registers at 1.563 to 1.799 ns, mean 1.660 ns, skew 0.235 ns (limit 0.25)
