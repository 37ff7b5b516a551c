Release 1.2: spare islands
==========================

Release 1.2 is the final revision with islands of spare cells and the ID
byte on kept tie cells, so that a later fix can be made in metal alone. Its
netlist differs from release 1.1's only by the eight tie cells and the read
multiplexer of the ID byte (71,130 cells against 71,088 after synthesis),
but global placement starts from another point, and the first layout with
islands did not route.

Cause
-----

The first flow created the islands after global placement, each on the
emptiest span of rows within 10 um of its grid point, and legalized the
design after the repair. The route stage stopped on the global routes at
-5.975 ns against its limit of -1.29 ns. The worst paths ran from the run
buffer to the match unit's differences, and an ``sg13g2_a22oi_1`` drove
0.175 pF over 284 um with a slew of 2.26 ns, its load legalized on the other
side of an SRAM.

Two things were found, each by a trial on the same synthesized netlist
(``tools`` versions as in the README), judged on the global routes:

- The logic band has no room. Cells take 97% to 101% of the band's rows in
  windows of 250 um after the clock tree stage, while the pin channels are 4%
  to 33% full. Every island put into the band after global placement pushed
  the legalizer to move cells across an SRAM into a pin channel, 120 to
  160 um from their nets. The emptiest spans that global placement left
  were also the ones where its routability mode had spread cells for
  routes, and the soft blockages at the west channels' mouths.
- The legalizer moved cells across SRAMs at every stage. With no spares, a
  legalization before the repair already took the global routes from
  -1.451 to -0.883 ns.

.. list-table:: Trials on the global routes (func slow corner)
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - Flow
     - Placed WNS (ns)
     - Tree stage, repaired (ns)
     - Global routes (ns)
     - Overflow (tracks)
   * - release 1.1's netlist and flow, for reference
     - -0.945
     - +0.038
     - -0.205
     - 19,797
   * - new netlist, release 1.1's flow, no spares
     - -1.443
     - +0.191
     - -1.451
     - 13,396
   * - as above, legalized before the repair
     - -1.077
     - +0.085
     - -0.883
     - 15,845
   * - islands after global placement on the emptiest spans, legalized
       before the repair
     - -1.175
     - +0.268
     - -4.980
     - 35,222
   * - the same on release 1.1's netlist
     - -1.030
     - +0.229
     - -3.307
     - 38,831
   * - the same without the islands at the channel mouths
     - -1.105
     - +0.003
     - -2.257
     - 31,030
   * - mouth islands just outside the channels
     - -1.129
     - +0.202
     - stopped: 2,376 nets across y = 698 um on 1,842 tracks
     - 38,107
   * - islands on the spans of least wire density
     - -1.010
     - +0.139
     - -3.996
     - 36,747
   * - incremental global placement round the islands
     - -0.812
     - +0.488
     - stopped, the pin channels' regions gone
     - 62,962
   * - island sites reserved before global placement
     - -1.230
     - -1.323, the repair taken back
     - -2.304
     - 18,088
   * - as above, legalization kept within 40 um of rows
     - -1.213
     - -0.701
     - -1.797
     - 21,206
   * - as above, then sizes alone on the global routes
     - -1.213
     - -0.701
     - -2.795 at one endpoint
     -
   * - as above, with a repair of slew and fanout on the global routes
     - -1.213
     - -0.701
     - -12.256
     -

Fix
---

- The island sites are chosen from the floorplan alone and reserved by
  placement blockages before global placement (``flow/spare_sites.tcl``), so
  that global placement spreads the logic round them. The blockages go and
  the islands are created on the sites after global placement and the scan
  stitch (``flow/spares.tcl``). Sites stay out of the channels, the notch and
  the soft blockages, except one inside each channel mouth.
- The final revision is legalized before its repair, and every legalization
  of its placement and clock tree stages keeps a cell within 40 um of rows
  of where it stood, less than an SRAM's height (``legalize_limit``).
- The clock tree stage sizes before it buffers. In one trial a single repair
  sized its way from -1.489 to -0.158 ns, its buffering then read -13.3 ns,
  and the whole repair was taken back.
- The route stage changes sizes alone on the global routes. That took setup
  from -1.797 ns at 175 endpoints to one endpoint, whose two cells of drive
  1 read 3 ns of slew on a net that the incremental route drew out. The
  final revision lets up to five endpoints beyond the stop limit through to
  the ECO stage's limit repair on extracted wires.
- The clock ECO stage gives each of its delay cells a place of its own in
  the final revision, nearest to the leaf's registers within the driver's
  reach. Two cells had counted on the same room, and the legalizer put one
  43 um from its driver. A leaf over 100 um round takes the buffer only: a
  delay cell on a leaf across a vector-row SRAM read 0.414 ns of clock slew.

The base keeps every setting as signed off, and its GDS rebuilds with the
same checksum (``ff17df12…``) after each of these changes.

Layout
------

The flow of commit 8882331 takes the final revision from the base's
floorplan to the GDS. Its flow figures, beside release 1.1's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - cells after synthesis
     - 71,088
     - 71,130
   * - spare islands, spare area
     - none
     - 137 islands of 14 cells, 24,112 um2
   * - utilization (floorplan check)
     - 63.8%
     - 64.5% (63.7% without the spares)
   * - placed WNS, ideal clocks
     - -0.945 ns
     - -1.213 ns
   * - global routes, setup, after the sizes
     - -0.205 ns, 4 endpoints
     - -2.795 ns, 1 endpoint
   * - global route overflow
     - 19,797 tracks
     - 21,206 tracks
   * - router violations
     - 0
     - 0
   * - routed, flow's extraction, setup / fast hold
     - +0.153 / +0.030 ns
     - -0.585 ns at 1 endpoint / -0.043 ns
   * - after the ECO stage, setup / fast hold
     - +0.158 / +0.026 ns
     - +0.149 / +0.022 ns
   * - ECO stage
     - 66 cells added, 356 nets routed again
     - 366 cells added, 127 resized or moved, 870 nets routed again
   * - clk_pix registers (flow's extraction, slow corner)
     - 1.451 to 1.799 ns before the clock ECO, within 0.25 ns after it
     - 1.437 to 2.124 ns, no clock ECO
   * - GDS checksum
     - ``c8c94987…``
     - ``cf3ca9c2…``

.. image:: images/release_1_2_place.png
   :width: 480
   :alt: release 1.2 placed, the band full and the pin channels sparse

The placed design (``make final-place-image``): the logic band is full,
and the pin channels hold little beside their read registers. The islands,
one row of 46.56 um each, are too small to see at this scale.

The floorplan check finds 137 islands of 14 kinds without faults, every
cell outside the pin channels within 87.8 um of an island, and 5,183 cells
in the eleven channels farther than 100 um (up to 728 um in the west
column's channels). With the island nearest the die's centre removed
(``spare_081``, ``tests/cases/spare_island_removed.tcl``) its reach item
fails::

    FAIL  spare-reach  89225 cells against 136 islands, worst 119.4 um outside the pin channels and 728.0 um in all, 5352 beyond 100 um (169 outside the channels, 5183 in 11 channels)

Clock tree
----------

The routed tree misses the timing plan's limits. A clock gate of the run
buffer (``u_runbuf.g_half[0].g_run[7]``) stands at (1,520, 745) um, 400 to
600 um from its 50 leaves in the south gap, so its branch arrives 0.3 to
0.35 ns after most registers, and a repair in the tree stage took a few
registers across ``u_linebuf_next.u_bank_7`` into its pin channel, 144 um
from their leaves (``u_out.ip_delay[9]`` from (1,511, 722) to (1,501,
578) um), whose leaves arrive last, at up to 2.12 ns. The clock ECO stage
aims every leaf within 0.22 ns of the latest register, which here took
about 500 delay cells. Their leaves broke the stage's clock slew limit one
after another (0.201, 0.414, 0.215 and 0.247 ns, the last on a leaf already
given the faster buffer), so the final revision's stage now delays no leaf.
The clock tree check reads 0.687 ns of register skew and two SRAMs
(``u_linebuf_next.u_bank_1`` and ``u_bank_6``) 0.292 ns ahead of their read
registers, against 0.25 and 0.30 ns. It passes in CI only with exactly
these three items failing, and they stay open.

Two trials were not kept. Clock gates moved to their registers' centre
before the tree stage gave a tree of 0.134 ns on estimated wires, but the
repairs took it to 0.446 ns and the global routes to -6.498 ns. In the ECO
stage, larger leaf drivers brought every leaf but ``u_out.ip_delay[9]``'s
within the flow's slew limit, but upsizing the scan enable's drivers did not
change the flow's slew at the clock gates' SCE pins, and setup ended at
-0.091 ns.

Sign-off
--------

The whole run with ``--record`` on this layout (six jobs) gives SIGNOFF FAIL
with three checks failing, and every other check passing:

::

    FAIL  electrical   15 of 19 items passed
            fail slew/func/slow_1p08V_125C: 32 pins over; worst u_runbuf.g_half[0].g_run[6].u_gate.u_gate/SCE 4.178 ns (at most 2.507)
    FAIL  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.014023 ns (at least 0), u_runbuf.g_align[0].prev_half$_DFF_PP0_/Q to u_runbuf.aligned_prev[50]$_DFF_P_/D; 1 of 41198 endpoints miss
    FAIL  clocks       11 of 13 items passed
            fail slew/func/typ_1p20V_25C: 539.95 ps (at most 150), u_out.ip_delay[9]$_DFF_P_/CLK; 39 of 19802 pins over

Its figures, now in ``runs/signoff.csv``: setup -0.014 ns (func, slow
corner), hold +0.010 ns (slow corner) and +0.058 ns (fast), 1.976 mm2 of cells, 71,108 cells synthesized,
182.8 mW at the typical corner, and the kit's DRC with its extra rules and
LVS clean, in 55 minutes.

The scan enable reaches the 16 clock gates through four buffers that global
placement left beside the gates' first places, at (1,150 to 1,220, 1,510)
um. The tree stage moved the gates towards their registers, and the
enable's nets now run 500 to 900 um. Sign-off reads 3.8 ns of slew already
at the buffers' pins, where the flow reads 0.6 to 1.2 ns at the gates, so
the flow's repairs leave them. In func mode the enable is held at 0, and
the flow's slew on those constant nets did not follow their drivers: in the
trial of the ECO stage above, the drivers made ``sg13g2_inv_16`` and
``sg13g2_buf_16`` left the flow's reading at the gates exactly as it was,
while sign-off reads 3.8 ns at the ``sg13g2_inv_1``'s own output, which is
the driver's to mend. That trial was not signed off. The three items are in ``signoff/pending``,
with the same rows for the metal revision, which keeps these cells, places
and nets. Release 1.2 is not tagged.
