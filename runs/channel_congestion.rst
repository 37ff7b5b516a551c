Channel and gap widths from a trial global route
================================================

A global route of the placed design (Metal2 to Metal5, the flow's layer
adjustments of 0.65, 0.5, 0.15 and 0.15, ``global_route -allow_congestion``)
showed that the floorplan with 65 um channels could not be routed::

    Total          2804391       1614336           57.56%            16 / 27 / 138360
    global route: tightest area (273.6, 331.2) to (302.4, 360.0) um at 875% of what detailed routing can fill; 19.7% of the die above 100%

Binned by 200 um, the horizontal overflow sat inside the west column's
channels and grew towards their east ends, where every wire of the pair
leaves. The vertical overflow sat in the west gap and in the strip under the
west column, which is closed on three sides by SRAMs and the die edge. A
channel carries more than the 214 wires that the first estimate assumed: the
registered read words of both banks (128), their write data (128), addresses
(16) and controls (6), 278 in all, so the floorplan now takes 280.

Three changes followed. Channels and gaps are sized from 280 wires at 60% use
of two layers (0.42 um pitch in a channel, 0.48 um in a gap), which gives
98 um channels and 112 um of gap for each channel that opens into it. The
strip under the west column gets a placement blockage. The vector rows move
to the north end of the band against the notch's west edge, where they no
longer stand in front of the west column's channels.

.. list-table::
   :header-rows: 1

   * - Figure
     - 65 um channels
     - 84 um channels
     - 98 um channels, strip blocked
   * - global route overflow (tracks)
     - 138,360
     - 105,848
     - 55,131
   * - die above what detailed routing can fill
     - 19.7%
     - 14.4%
     - 6.2%
   * - tightest gcell
     - 875%
     - 805%
     - 215%
   * - die (um)
     - 3,117.12 × 2,226.42
     - 3,117.12 × 2,226.42
     - 3,175.68 × 2,268.00
   * - L area (mm2)
     - 5.205
     - 5.205
     - 5.402
   * - placed utilization, base
     - 58.1%
     - not measured
     - 54.3%
   * - WNS clk_pix at seeds 1, 2, 3 (ns)
     - -0.806, -0.280, -0.041
     - -0.172, not run, not run
     - -1.187, 0.055, -0.415

The SRAM arrangement now sets the outline (2,265 um of height against 2,225 um
from utilization), so the base's utilization falls to 54.3% and the final
revision's estimate to 59.0%, below the 63% target. The shortfall is the
channel and gap width that routing needs. Lower layer adjustments (0.5, 0.3,
0.15, 0.15) cut the overflow to 31,188 tracks but left 6.7% of the die above
what detailed routing can fill, so the adjustments were kept.

Every failing path at the three seeds is one family,
``u_cand.lines_fetched`` to ``u_refill_next`` (write data, state, line
count), which the larger outline lengthens. Seed 2 meets the clock. The
remaining hot spots are the east ends of the west column's channels, with up
to 215%. Detailed routing has not been run, so the DRC count is unknown.
