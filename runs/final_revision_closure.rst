Final revision: routing on the frozen outline
=============================================

The final revision is placed on the base's frozen floorplan and grid (run
record "Final revision on the base's floorplan"). With the patch of 590f082 it
passed placement and the clock trees and stopped at the route stage's own
check on the global routes::

    global_route: func_slow setup worst -2.550 ns, total -1656.688 ns, 3487 failing endpoints
    global_route: func_fast hold worst -0.616 ns, total -215.794 ns, 1127 failing endpoints
    repaired: func_slow setup worst -2.561 ns, total -1261.293 ns, 2811 failing endpoints
    repaired: func_fast hold worst -0.361 ns, total -63.360 ns, 920 failing endpoints

The global route ended 12,569 tracks over the adjusted capacity, with 2.9% of
the die above what detailed routing can fill and the tightest gcell at 118%
(1,238, 1,512 um), in the band west of the notch. The setup repair on the
global routes reached -0.706 ns and was taken back in full because it cost
hold slack. The hold repair that followed was partly taken back for setup.

This record gives the cause and the trials made on it. None of them closes
the final revision, and its layout after the route stage stays open.

Cause
-----

**Rows.** Outside the eleven pin channels, which are held for the read
registers during global placement (0.669 mm2), and the six soft blockages in
front of the west column's mouths (0.091 mm2), the frozen floorplan leaves the
placer 1.850 mm2 of rows. The placer raises the flow's target density of 0.62
to what the cells need, so that setting does not bear on the result. The cell
area after timed placement, over those rows:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Netlist
     - Cell area after timed placement
     - Share of the rows
     - Global route overflow
   * - base
     - 1.580 mm2
     - 85.4%
     - 2,257 tracks
   * - final revision, patch of 590f082
     - 1.735 mm2
     - 93.8%
     - 12,569 tracks
   * - final revision, patch of 3c9e0a0 (chroma selects registered)
     - 1.777 mm2
     - 96.1%
     - no route, see below

Timed placement adds 6% to 7% to the synthesized area in every case (105,000
um2 in the final revision), and the repairs after it add more where little
room is left. The routed base holds the specification's 58% with 85% of the
rows, and the final revision's 63% asks for 94% to 96% of the same rows.

**Detours.** On the global routes of 590f082 the worst paths run 1.3 to 20
times the distance between their ends, and most of their delay is in long
wires and the buffers on them:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - End register
     - Slack (ns)
     - Distance (um)
     - Wire (um)
     - Wire over distance
   * - ``u_median.chosen``
     - -2.550
     - 2,464
     - 5,629
     - 2.3
   * - ``u_runbuf.aligned_next``
     - -2.375
     - 789
     - 2,443
     - 3.1
   * - ``u_match.chroma_difference``
     - -2.215
     - 1,385
     - 3,566
     - 2.6
   * - ``u_median.middle``
     - -1.947
     - 192
     - 3,898
     - 20.3

**SRAM clocks.** In the netlist of 590f082 the clock tree stage feeds the SRAM
branches from the root net of ``clk_pix``, through two feeder buffers that each drive
up to eight branches across the die. At the clock tree stage the branches lead
the registers as planned. On the global routes, with the extracted wire
capacitance, the feeder net reaches a slew of about 2.2 ns and the vector
rows' clock arrives after their address registers' clock instead of before
it (fast corner)::

    1.396   data arrival time            u_cand.u_vrow_1.u_macro/A_ADDR[7]
    1.609   clock network delay          u_cand.u_vrow_1.u_macro/A_CLK
    -0.616  slack (VIOLATED)

The hold repair then needs about 0.7 ns of delay on each of these pins in rows
that are full. Its padding costs setup on other ends, and the setup repair's
changes cost hold, so each is taken back in turn.

**South leg.** With the patch of 3c9e0a0 the global route does not converge:
2,763 nets have to cross the top of the south leg (y = 677 um), where the
gaps give 1,842 tracks, and 10.9% of the die is above what detailed routing
can fill. The routed base carries 1,352 wires across the same line (run record
"Frozen outline: gaps from the wire counts"). At 96% of the rows the placer
puts logic of the band into the gaps, whose wires then cross that line.

Trials
------

Each trial was judged on a global route of its own clock tree stage with the
route stage's settings and wire scale (1.79), stopped after the first timing
report. Trials 1 to 6 start from the patch of 590f082, trials 7 and 8 from
that of 3c9e0a0. Placed setup is on ideal clocks, and the clock tree figures
are after its repair.

.. list-table::
   :header-rows: 1
   :widths: 4 30 12 12 14 14 14

   * - #
     - Change
     - Rows needed
     - Clock trees, setup / hold (ns)
     - Overflow (tracks)
     - Die above 100%, tightest
     - Global route setup / fast hold (ns)
   * - 0
     - none (route stage of the flow)
     - 93.8%
     - +0.240 / +0.100
     - 12,569
     - 2.9%, 118%
     - -2.550 / -0.616
   * - 1
     - read registers held, regions opened, placement spread again over the
       channels at 0.74
     - 73.5%
     - +0.532 / +0.100
     - 41,876, no route
     - 5.0%, 207% at a west channel's end
     - not timed
   * - 2
     - timed placement keeps no buffers or sizes
     - 89.4%
     - +0.470 / +0.100
     - 76,618, no route
     - 10.1%, 1044% in the south leg
     - not timed
   * - 3
     - clock tree evened out on the global routes
     - 93.8%
     - +0.240 / +0.100
     - 12,696
     - 2.9%
     - -2.802 / -0.616
   * - 4
     - clock trunks on Metal4 and Metal5 only
     - 93.8%
     - +0.240 / +0.100
     - 12,010
     - 2.9%, 117%
     - -2.512 / -0.519
   * - 5
     - as 4, with every clock net limited to 1.3 times its span
     - 93.8%
     - +0.240 / +0.100
     - 12,010
     - 2.9%, 117%
     - -2.512 / -0.519
   * - 6
     - route stage repair without buffer removal
     - 93.8%
     - +0.240 / +0.100
     - 12,569
     - 2.9%, 118%
     - -0.844 after setup repair, hold stuck at -0.702
   * - 7
     - none (patch of 3c9e0a0)
     - 96.1%
     - +0.231 / +0.070
     - 76,991, no route
     - 10.9%, 278% in the south leg
     - not timed
   * - 8
     - as 1 but each channel limited to 30% of its rows, mouths opened
     - 84.6%
     - +0.447 / +0.100
     - 20,322
     - 2.9%, 129% at a west channel's end
     - -7.342 / -0.182

Trials 1 and 8 show that the channels and mouths cannot take logic. A cell in
a channel has its wires leave through the channel's ends, and trial 1 asked
997 nets to cross the boundary of one west channel where the router counts 535
tracks. Trial 8 filled 85% of the larger area, as the base fills its rows, and
its global route converged where that of trial 7 did not, but at 20,322 tracks
over, with the tightest gcell at the west end of a channel and the worst setup
on a wire of 0.44 pF driven by a gate of the smallest size. Trial 2 left the
buffers and sizes to the repairs after placement, which put them wherever rows
were free, and the routes got longer everywhere. Trials 3 to 5 touch only the
clocks and gain at most 0.1 ns of hold. Trial 6 spent 9 minutes in hold repair
on the vector rows' address pins without gain and was not completed.

No change to the flow is kept. The base's layout is therefore unchanged.

What stays open
---------------

The final revision needs about the base's share of the rows to route, which
is about 1.58 mm2 of cells after timed placement, some 0.20 mm2 less than the
patch of 3c9e0a0 gives. The SRAM arrangement is frozen, and the channels and
mouths are shown above to carry no logic, so the room has to come from the
final revision's netlist. Its synthesized cell area is 12.9% above the base's,
against the 8% of logic in the requirements. Registers are counted by unit,
and the other cells, which synthesis does not name by unit, as one line:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cells
     - Base (um2)
     - Final, 3c9e0a0 (um2)
     - Growth (um2)
   * - registers of ``u_runbuf``
     - 518,844
     - 572,144
     - 53,300
   * - registers of ``u_match``
     - 83,379
     - 105,966
     - 22,587
   * - registers of other units
     - 316,128
     - 320,692
     - 4,564
   * - other cells
     - 394,424
     - 483,288
     - 88,864
   * - total
     - 1,312,775
     - 1,482,090
     - 169,315

A clock tree that taps the SRAM feeders nearer to their branches could remove
the hold misses at the vector rows, but not the overflow.

Not run on the final revision, because each needs its routed layout: detailed
routing, the ECO stage, fill and the GDS, ``make final-checks
FINAL_STAGE=final``, ``make compare-frozen FROZEN_STAGE=final`` and sign-off's
layout checks (macros, placement, grid, routing, antennas, slack). The
figures of trials 1 to 8 come from global routes only and were not extracted.
