First global route on the clock trees
=====================================

The route stage starts with a global route on Metal2 to Metal5 with the
layer adjustments of the flow's settings (0.65 on Metal2, 0.5 on Metal3 and
0.15 above) and stops there if any gcell edge overflows. On the trees of
:doc:`cts_first_trees` (da71917, seed 1) it stopped, and detailed routing was
not started::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          305810        168114           54.97%             0 / 10 / 10850
    Metal3          529264        370608           70.02%            11 /  0 / 31233
    Metal4          868480        381726           43.95%             0 /  3 / 6067
    Metal5         1282627        601558           46.90%             5 /  0 / 11870
    Total          2986181       1522006           50.97%            16 / 13 / 60020

6.7% of the die asks for more than the tracks hold, 217% at worst at
(763, 1296) um, over the east end of ``u_linebuf_prev.u_bank_4`` next to
the channel that it shares with ``u_bank_5``. With the SRAMs still inside the
register tree, and 800 more hold buffers, the same route had 66,770 tracks
of overflow and 7.5% of the die over. The overflow of the congestion report,
summed by region of the floorplan:

.. list-table::
   :header-rows: 1

   * - Region
     - Overflow (tracks)
     - Share
   * - west column, east half of the pair channels
     - 32,561
     - 55%
   * - west column, west half
     - 1,895
     - 3%
   * - south leg, pairs and channels
     - 9,595
     - 16%
   * - band north of the south leg
     - 5,248
     - 9%
   * - gap between the south columns
     - 3,530
     - 6%
   * - west gap
     - 2,887
     - 5%
   * - band east of the west column
     - 4,013
     - 7%

Nearly three quarters of the overflow is horizontal, in the channels, where the read
words (``bank_q``), clock nets and the write data run east along Metal3 and Metal5 and all leave through the
channel's east end. The nets named most often in the crowded gcells are
``u_linebuf_next.bank_q`` and ``u_linebuf_prev.bank_q``, then clock nets,
``u_runbuf`` run bits and ``u_refill_next.write_data``.

The layer adjustments are not the cause. On the same placement with the
earlier trees, Metal3 at 0.15 in place of 0.5 halved the summed overflow
(34,879 against 64,823 tracks) and a flat 0.3 left 62,685, but in both 8 to
9% of the die was still over its tracks. The channels need room, or fewer wires leaving them
at one end, before the route can close. That is a floorplan and placement
change and is not made here.

Trial detailed route with overflow
----------------------------------

To see what a detailed route does with such overflow, and to exercise the
finish stage and the GDS merge, the earlier placement (before the read
registers were held in the channels, 66,032 tracks of overflow at the same
settings) was routed in a scratch folder with overflow allowed and a time
limit. Setup on the global routes read -3.127 ns there. The router's
violations rose from 89,436 after the first pass to 170,806 and stood at
52,894 when it stopped after 17 minutes on four threads, with 112 nets over
the antenna rules. The finish stage placed 93,462 fill cells and wrote the
DEF and the netlist, and then refused to extract the parasitics because of
the 4,051 shorts and opens. The GDS merge drew all 60 cell masters from the
kit's layouts. Nothing of that run is a result, and its picture is not kept.

What was not checked
--------------------

Detailed routing, antennas, extracted timing and the GDS of a clean route
wait for a global route without overflow. The gate on setup at the global
route (10% of the period) and the repair on global routes ran only on the
scratch database, where the repair took setup from -0.582 to -0.607 ns and
the failing endpoints from 124 to 31.
