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

Second series: clocks, failing ends and the routed layout
---------------------------------------------------------

A second series of runs judged each change at the global route, with the
probe used above (route stage settings, wire scale 1.79, timing before any
repair) or with the route stage itself, and trials 13 and 15 went on to the
detailed route. Trials 9 to 12 use the RTL patch of 00728d6, trials 13 and 15
that of d5a1827, trial 14 that of 665bcee and trial 16 an edit of d5a1827.

**SRAM clock feeders (trial 9).** The clock tree stage gave one feeder
buffer eight SRAM branches across the die (3,942 um half perimeter). Commit
c3dfb36 holds a feeder to 2,100 um, the widest that the base's feeders
reach, and lets one tree net carry several feeders. The base's tree stage is
unchanged by it (its DEF is the same byte for byte). The final revision gets
four feeders of at most 2,257 um, and its fast-corner hold on the global
routes goes from -0.616 to -0.158 ns before repair. Setup reads -4.022 ns on
the same routes, 16,758 tracks over. With the patch of d5a1827 the limit left
two branches with no tree net that had room for a new feeder, so they kept
an advance of 0.15 to 0.24 ns and the clock tree check in CI failed at the
tree stage. Commit 8578935 lets such a branch join a wider feeder (one of
2,879 um there), and every SRAM then passes the check at the tree stage. The
base is unchanged by either commit. Trials 13 and 15 below ran before
8578935, with those two branches left at their place in the tree.

**Where setup fails.** The failing ends at the global route, before repair,
counted by the register that they end on:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - End registers
     - Base, 590f082
     - Final, 00728d6
     - Final, d5a1827
   * - run buffers (``u_runbuf.g_half[*].g_run[*]``)
     - 1,192
     - 3,105
     - 3,919
   * - alignment registers (``aligned_prev``, ``aligned_next``)
     - 165
     - 786
     - 555
   * - match unit
     - 41
     - 172
     - 127
   * - all failing ends
     - 1,642
     - 4,595
     - 4,993
   * - worst slack (ns)
     - -1.958
     - -4.022
     - -3.326

The worst path of the final revision is a select of the alignment stage::

    -4.022  u_runbuf.g_align[0].next_half$_DFF_PP0_/Q -> u_runbuf.aligned_next[79]$_DFF_P_/D
            225 um apart, 2,020 um of net wire, 17 cells

and most failing ends are run buffer loads, about 1.5 to 2.0 mm from the
bank registers that feed them (-2.805 ns, 7 cells, 3,152 um of wire). With
the patch of d5a1827 a run buffer load is the worst path (-3.326 ns, 8 cells,
1,773 um apart). The
base has the same two kinds of path, at -1.958 ns. The run buffers of each
candidate spread over the whole band in both revisions (from about x = 950 to
x = 2,950 um). With the chroma of five taps in use, each half and column
select of the final revision reaches about 600 gates where the base's reach
340, and the rows around the run buffers are fuller.

**Trials 10 to 14.**

.. list-table::
   :header-rows: 1
   :widths: 4 36 14 16 16 14

   * - #
     - Change
     - Placed cell area (mm2)
     - Overflow (tracks), tightest gcell
     - Global route setup / fast hold (ns)
     - Kept
   * - 10
     - global route adjustments of 0.5 on Metal2 and 0.35 on Metal3 (0.65
       and 0.5 in the flow)
     - 1.854
     - 3,758, 119%
     - -4.211 / -0.177
     - no
   * - 11
     - route stage repair at high effort, pins free to swap
     - 1.854
     - 16,758
     - repair reached -0.655 on the global routes and was taken back for
       hold
     - no
   * - 12
     - routability-driven global placement
     - 1.854
     - as 13
     - placement the same as without it: the placer runs at a density of
       0.93 of the free rows and has no room to swell cells
     - no
   * - 13
     - RTL patch of d5a1827: the chroma sum formed in one stage, 352
       registers fewer
     - 1.831
     - 34,805, 131%
     - -3.326 / -0.114
     - yes
   * - 14
     - RTL patch of 665bcee: a select copy for the chroma of the taps (64
       registers, 3,413 cells)
     - 1.864
     - 40,016, 160%
     - -15.933 / -0.598
     - no, reverted in ecf6d7d

Placed cell area is the design area after placement less the SRAMs. Trial 10
shows that the setup miss does not come from detours around overflow: with a
quarter of the overflow the worst slack is the same. Trial 14 repeats what
trial 7 found: a copy of the chroma selects brings its own index logic, and
its area costs more than its fan-out gains.

**Routing past the check (trial 13).** With the route stage's stop on the
global routes left out, the layout of d5a1827 was routed::

    repaired: func_slow setup worst -3.612 ns, total -1470.512 ns, 2348 failing endpoints
    repaired: func_fast hold worst -0.649 ns, total -319.728 ns, 1594 failing endpoints
    detailed_route: wall 274.83 s
    route: 0 router violations

On its extracted wires the ECO stage read::

    eco: routed func_slow setup worst -2.015 ns, 1072 failing endpoints
    eco: routed func_fast hold worst -0.313 ns, 571 failing endpoints

Its repair on the extracted wires reached -0.613 ns of setup (62 ends, the
worst at ``u_match.chroma_sad[86]``) and met hold, with 953 setup buffers and
1,866 hold buffers. Those cells could not be routed:

- the incremental global route stopped on congestion;
- accepting its overflow, the incremental detailed route did not converge
  (138,846 violations after five iterations, stopped);
- a fresh global route of every signal net left 14% of the die over capacity,
  up to 459% at (2,837, 590) um, the east end of the pin channel between
  ``u_linebuf_next.u_bank_4`` and ``u_bank_9``, and the detailed route stood
  at 229,554 violations after its first iteration (stopped).

The free rows of the final revision's floorplan are in the pin channels, so
the legalizer puts the repair's buffers there, and their wires cannot leave
the channel. None of these ECO variants is kept.

Sign-off's routing, slack and electrical checks on the routed layout of
trial 13, before the ECO stage (``signoff run signoff/bulbul_hr_final.toml
-D layout=route --only routing,slack,electrical``)::

    FAIL  electrical   13 of 19 items passed
            fail slew/func/slow_1p08V_125C: 76 pins over; worst u_runbuf.aligned_prev[474]$_DFF_P_/SCE 5.48 ns (at most 2.507)
    FAIL  slack        34 of 42 items passed
            fail recovery/func/slow_1p08V_125C: -1.4612 ns, u_pix_reset.stage_2$_DFF_PN0_/Q to u_out.px_data[6]$_DFFE_PP0P_/RESET_B
            fail setup/func/slow_1p08V_125C: -2.3202 ns, u_runbuf.g_align[0].next_column[0]$_DFF_PP0_/Q to u_runbuf.aligned_next[12]$_DFF_P_/D; 1331 of 40494 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.22687 ns, u_runbuf.g_half[1].g_run[2].run[18]$_DFF_P_/Q to u_runbuf.g_half[0].g_run[3].run[136]$_DFF_P_/SCD; 356 of 40487 endpoints miss
    PASS  routing      6 of 6 items passed
    figures: wire_length_um=1.004e+07 period_ns=6.45 setup_slack_ns=-2.3202 hold_slack_ns=-0.22689

.. image:: images/final_trial13.png
   :width: 480
   :alt: routed final revision of trial 13, cells and clock wires; the pin channels nearly empty, the band full

The picture is the routed layout of trial 13 drawn by ``flow/image.tcl``
(cells, with the clock wires that it leaves on). The pin channels stay
nearly empty and the band around the notch is full.

The scan enable and the pixel reset reach their last loads late because the
route stage's repair was taken back with the rest. Every hold miss is a scan
hop into SCD.

**Scan hops between clock gates (trial 15).** In the routed base of 590f082,
4,333 of the 7,818 hold buffers end on an SCD pin, and 138 on a D pin. The
chains were stitched by location only, so a chain hops between the two
halves of a run buffer bit, which hang on different clock gates and meet
their skew without a common leaf. Trial 15 chains the flops behind one clock
gate together, in the same stripe order, and orders the gates' groups by
their centres. Built in full for both revisions:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Base, 590f082
     - Base, trial 15
     - Final, trial 13
     - Final, trial 15
   * - hold buffers in the routed layout
     - 7,818
     - 1,891
     - 4,487
     - 2,135
   * - design area at the end (um2, SRAMs included)
     - 3,810,799
     - 3,765,744
     - not finished
     - not finished
   * - global route overflow (tracks)
     - 2,257
     - 4,059
     - 34,805
     - 32,741
   * - setup / fast hold on extracted wires, routed (ns)
     - +0.408 / +0.073
     - +0.109 / +0.096
     - -2.015 / -0.313
     - -1.719 / +0.046
   * - router violations
     - 0
     - 0
     - 0
     - 0

With the chains kept within a gate the final revision meets hold when
routed, and setup is the only miss. The ECO stage's repair on its extracted
wires then changed 244 cells and routed 668 nets again without router
violations, but the setup repair estimate of -0.939 ns became -3.590 ns on
the extracted wires, at the new chroma stages of d5a1827::

    -3.590  u_match.cscale[2]$_DFFE_PP0P_/Q -> u_match.score_sum[23]$_DFF_P_/D        656 um apart, 34 cells
    -2.385  u_runbuf.aligned_next[616]$_DFF_P_/Q -> u_match.chroma_sad[85]$_DFF_P_/D  1,726 um apart, 26 cells

One CSCALE register feeds the multipliers of all eight candidates, and the
multiply and the add share a stage, and the five chroma differences and
their sum share the stage before. The base's setup margin with the new chains
is 0.3 ns less than that of the signed-off layout, on a placement that
differs throughout. The new stitching is not kept in the flow, because the
base would have to be signed off again with it and the final revision would
still miss setup by 1.7 ns.

**Chroma stages split again (trial 16).** A layout trial only, on an RTL
that was not simulated: each candidate got its own CSCALE register, and the
scaled chroma term was registered apart from its add to the luma sum, with
the chains kept within gates as in trial 15. Synthesis gave 19,558 registers
and 3,407,727 um2. Its clock tree stage left three SRAM branches with no
feeder. On the global routes setup read -4.404 ns at the refill unit's write
data (2.2 mm apart) and hold -0.794 ns, 34,056 tracks over, and the add of
the score stage, 225 um long, read -3.285 ns through 13 cells in the crowded
corner of the south leg's east column. It was stopped there and is not kept.

What the second series changes
------------------------------

The cause stands as given above, with a sharper figure. The routed final
revision misses setup by about 2 ns on extracted wires, and the last 0.6 ns
and the hold repair need some 2,800 cells that the full rows cannot take
outside the pin channels. Chains kept within clock gates remove most of the
hold repair in both revisions, and they are the first change to take, with
a new sign-off run of the base. Setup then still misses by 1.7 ns, at the
run buffer loads and at the match unit's chroma stages, and each new draw of
the placement moves the worst paths elsewhere in the full band. Closing it
needs less cell area in the band, or shorter run buffer paths, from the RTL.
A change of the run buffer that shortens the bank-to-run path would have to
keep the fetch schedule (plan, section Pipeline: the run buffer is written
one edge after its last read), so it is not a local change. Kept from the
series: the feeder limit (c3dfb36, 8578935) and the patch of d5a1827.

Not run: the ECO stage to a routed result, fill, the GDS, sign-off's
remaining checks, ``make final-checks`` and ``make compare-frozen`` on a
routed final revision.

The record "Final revision: estimates from the extraction rules" takes this
up: with the router's estimates from the kit's extraction rules, no repair on
the global routes, repair on extracted wires in the ECO stage and the chroma
differences stored as the luma's, the final revision closes in the base's
floorplan.
