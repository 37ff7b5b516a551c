Frozen outline: gaps from the wire counts
=========================================

The specification now holds the outline as a goal, a die rectangle of at most
6,965,000 um2, which is the outline that 63% utilization gives for the final
revision. The arrangement of 39ac42d needed 3,175.68 x 2,268.00 um (7.20 mm2),
because every gap of the south leg was sized for two channels of 280 wires and
a refill stream at a flat 60% use of Metal2 and Metal4, 250.8 um each.

Cause
-----

The routed design of 39ac42d, rebuilt at the start of this run, showed that
the gaps carry far fewer wires than that rule assumed. ``scripts/channel_use.py``
counts the vertical segments that cross a line just under the top of the
south leg (y = 700 um)::

    gap    814.7 to   1065.6 um  width  250.9    144 /   293     1045   41.8%
    gap   1850.1 to   2101.0 um  width  250.9    127 /   279     1045   38.8%
    gap   2885.4 to   3175.7 um  width  290.2    145 /   227     1209   30.8%

The channels of the south pairs open at both ends, and part of each pair's
wires leave westwards through the gap beside it, so no gap carries two whole
channels. The global route's overflow (635 tracks) lay in front of the west
column's mouths and at the notch's inner corner, not in the gaps.

Fix
---

The floorplan step takes the die from the settings (3,121.92 x 2,230.20 um,
574 rows) and fails if the arrangement does not fit. The three gaps share the
738.2 um that three banks and the west margin leave, in proportion to the
counted wires (437, 406 and 372), and the east gap counts the core margin,
which carries wires but no cells. The common use is 39% of the tracks, under
the 60% ceiling. The west channels shrink from 121.8 to 115.5 um, since the
column is shorter. Nothing else in the flow changed.

Result
------

The first run (A, on the RTL of 39ac42d) went through detailed routing with
no violation and met setup and hold at both corners. The gaps then carried
561, 447 and 344 wires (51%, 44% and 37% of their tracks): the wider west gap
drew wires that had used the column gap. The overflow rose from 635 to 950
tracks, with the tightest gcell at the inner corner of the L (1,296,
1,123 um)::

    Total          2830697       1064444           37.60%             3 /  5 / 950
    global route: tightest area (1296.0, 1123.2) to (1324.8, 1152.0) um at 109% of what detailed routing can fill; 0.2% of the die above 100%

Two later runs kept the arrangement. Run B took the RTL fix for overlapping
pixel resets (d61f5c6, one register more). Run C also ended the notch pins on
the notch edge (57b606d). Each changed the placement enough to move the
congestion: 1,561 tracks in B, tightest at the column gap's north end, and
2,257 in C, tightest in front of a west channel's mouth, where the old
outline was tightest too. In C the gaps carried 497, 615 and 400 wires (45%,
60% and 43%). Both routed with no violation. Run C is the one signed off
(run record "Base on the frozen outline signed off").

.. list-table::
   :header-rows: 1

   * - Figure
     - 39ac42d, old outline
     - A
     - B
     - C
   * - die
     - 3,175.68 x 2,268.00 um, 7.20 mm2
     - 3,121.92 x 2,230.20 um, 6.96 mm2
     - same
     - same
   * - placed utilization (floorplan check)
     - 54.4%
     - 57.7%
     - not kept
     - 57.8%
   * - placed WNS clk_pix / clk_fab (ns)
     - -0.087 / +0.521
     - +0.006 / +0.552
     - not kept
     - -0.086 / +0.462
   * - global route overflow (tracks)
     - 635
     - 950
     - 1,561
     - 2,257
   * - tightest gcell
     - 107%, west column mouth
     - 109%, inner corner
     - 109%, column gap
     - 115%, west column mouth
   * - routed wire length (m)
     - 7.75
     - 7.81
     - 8.07
     - 7.91
   * - detailed route violations
     - 0
     - 0
     - 0
     - 0
   * - routed setup, func slow / fast (ns, flow's extraction)
     - +0.410 / +1.383
     - +0.368 / +1.508
     - +0.307 / +1.503
     - +0.408 / +1.553
   * - routed hold, func slow / fast (ns)
     - +0.271 / +0.086
     - +0.289 / +0.067
     - +0.252 / +0.067
     - +0.281 / +0.073

All runs used 4 threads and seed 1. The figures of the routed design are the
flow's own.

Not tried
---------

Only this arrangement was laid out: it met every target at its first global
route, so no second or third was needed. The wire counts come from one
routed design and move with the gap widths and the placement, as the three
runs show. The overflow grew from run to run with small changes of the
netlist and the pins, all on edges that detailed routing still closed, and
its spread over seeds was not measured.
