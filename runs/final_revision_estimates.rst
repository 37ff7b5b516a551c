Final revision: estimates from the extraction rules
===================================================

The record "Final revision: routing on the frozen outline" ends with the
final revision routed past the route stage's stop and missing setup by 1.7
ns on the flow's own extraction, with the scan chains kept within clock
gates (trial 15). This record finds where that layout's delay lies, changes
the flow of the final revision at that cause, and takes the match unit's
chroma stages apart. The base's flow is unchanged by it: its stages take the
same settings, and with the changed scripts its synthesized netlist and its
floorplan, placed, clock tree, routed, ECO and final DEFs rebuilt byte for
byte.

All trials start from the RTL patch named in their row, with the scan chains
kept within clock gates, and ran from the base's frozen floorplan with four
or six threads. "Routed" figures are the flow's own extraction with the
kit's nominal rules (``func`` mode, slow corner for setup, fast corner for
hold), not sign-off's.

Where the delay lay
-------------------

The router's report of failing paths splits each late path into logic,
buffers and wire, and gives the delay that the best wires would take. On the routed
layout of trial 15 (setup -1.719 ns, 836 ends failing), the worst ends were:

.. list-table::
   :header-rows: 1
   :widths: 30 30 10 10 10 10

   * - End register
     - Start register
     - Slack (ns)
     - Wire (ns)
     - Best wire (ns)
     - Distance (um)
   * - ``u_runbuf.aligned_next``
     - ``u_runbuf.g_align[0].next_column``
     - -1.719
     - 3.685
     - 0.095
     - 552
   * - ``u_median.middle``
     - ``u_match.ip_stage``
     - -1.675
     - 2.007
     - 0.179
     - 1,037
   * - ``u_out.px_data`` (recovery)
     - ``u_pix_reset.stage_2``
     - -1.219
     - 0.233, with 6.271 in 33 buffers
     - 0.586
     - 3,387
   * - ``u_runbuf.g_half[1].g_run[4].run``
     - ``u_linebuf_next.low_taken``
     - -0.830
     - 3.395
     - 0.231
     - 1,344

Most of the delay was wire driven by cells of the smallest size: a lane
select's inverter (``sg13g2_inv_1``) drove 0.221 pF to the run buffers in
1.81 ns, and the pixel reset ran through a chain of 33 buffers of which each
also fed its own loads. The repair of the route stage had been taken back in
full on that layout, as it ended at a worse worst slack than it began
(-4.650 against -3.517 ns, though the total went from -4,757.2 to -893.5 ns), so the sizes were those of the
clock tree stage, chosen on the kit's layer values.

The estimates of the clock tree stage read the wire load at about half of
what the extraction reads. On the same routed layout of trial 15, timed on
its placement only:

::

    placement estimate, kit's layer values                    worst -1.353 ns,  457 ends failing
    placement estimate, extraction rules                      worst -2.541 ns, 1,984 ends failing
    extraction, kit's nominal rules                          worst -1.719 ns,  836 ends failing

The clock tree stage of trial 15 met setup (+0.411 ns) on the layer values,
and its global routes read -3.517 ns with the route stage's scale of 1.79.

A first probe ran the router's own repair on extracted wires (which routes
and extracts again after each round and takes back the rounds that lose) on the routed layout of trial 15: five
rounds in 174 s took setup from -1.719 to -0.935 ns (770 ends) and kept hold
met. It leaves the reset chain and the lane selects as they were.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 4 30 14 14 14 12 12

   * - #
     - Change
     - Clock trees, setup (ns)
     - Global routes, setup (ns, ends)
     - After the route stage's repair (ns, ends)
     - Routed (ns, ends), fast hold (ns)
     - After the repair on extracted wires (ns)
   * - 15
     - chains within clock gates (earlier record), patch of d5a1827
     - +0.411
     - -3.517 (5,313)
     - taken back
     - -1.719 (836), +0.046
     - -0.935 (probe)
   * - 17
     - as 15, estimates from the extraction rules in placement, clock
       trees and route stage
     - -0.829
     - -3.343 (425)
     - -1.065 (111)
     - -0.758 (54), +0.028
     - -0.442
   * - 18
     - as 17, with the router aiming at a sign-off's timing
     - -40.990 before repair
     - stopped
     -
     -
     -
   * - 19
     - as 17, with repair at ten times the router's default price of area
       and long late nets given free tracks beside them
     - +0.024
     - -0.969 (94)
     - -1.028 (86)
     - -0.509 (45), +0.050
     - -0.394 (44)
   * - 20
     - as 17, at the router's high effort
     - +0.024
     - -0.902 (92)
     - -0.941 (64)
     - not routed
     -
   * - 21
     - as 19 with the chroma sum in two parts (first RTL change below)
     - +0.090
     - -0.353 (46)
     - -16.032 (540)
     - -12.823 (445), -0.016
     - not run
   * - 22
     - as 21, with a full global route after the route stage's repair in
       place of the incremental one
     - +0.090
     - -0.353 (46)
     - -18.197 (416)
     - not routed
     -
   * - 23
     - as 21, without the route stage's repair
     - +0.090
     - -0.353 (46)
     - none
     - -0.090 (5), -0.087
     - -0.085 (6), hold +0.020

Trial 18 was stopped at the clock tree stage and its cause was not looked
into. Trial 20 took about twice as long as trial 17 and ended the route
stage's repair 0.12 ns better, near where trial 19 ended at normal effort;
it was not routed.

In trials 21 and 22 the route stage's repair put 1,166 buffers and 2,688 new
sizes into the rows around the match unit at the top of the south leg, where
the global routes were already full. The incremental global route then led
their nets round the crowded gcells: a flop of ``u_runbuf.aligned_prev``
drove 0.587 pF and each gate of the luma difference after it 0.2 to 0.3 pF,
on cells that stand within 50 um of each other. A full global route after
the repair did no better (trial 22). Without that repair (trial 23) the same
placement routed to -0.090 ns, and the repair on extracted wires met hold and
left setup at -0.085 ns on six ends.

RTL changes in the match unit
-----------------------------

Trials 17 and 19 left the chroma stages of the patch of d5a1827 among the
worst ends, with more logic than wire:

::

    u_match.chroma_sad <- u_runbuf.aligned_next   -0.394 ns, logic 3.727 ns, wire 1.377 ns (trial 19)
    u_match.score_sum  <- u_match.cscale          -0.336 ns, logic 3.691 ns, wire 0.685 ns (trial 19)

In that patch the chroma differences and their five-term sum share the first
match stage, and the luma sum, the chroma scaling and their add share the
second, while the third (the score stage) only delays the sum, as in the
base. The first change (trials 21 to 23) added the chroma differences in two
parts in the first stage, summed the parts in the second and scaled and
added the chroma term in the score stage, with CSCALE loaded a cycle later
to match. It left the first stage at 4.16 ns of logic:

::

    u_match.chroma_first <- u_runbuf.aligned_next   -0.085 ns, logic 4.163 ns, wire 0.654 ns, clock skew -0.437 ns (trial 23)

The second change, which this record's last trial runs, forms and stores the
chroma differences as the luma differences are (first stage), sums them as
the luma sum (second stage) and scales and adds the chroma term in the score
stage. The pixel latency stays 32 cycles, and the testbench of the final
revision passes on both changes.

Trial 24: the layout that closes
--------------------------------

Trial 24 is the flow of commit 6eb54fb (the settings of a8f781d, the patch
of 6bad106 and the ECO stage's limit margin), from the base's frozen
floorplan to the GDS. Its figures on the flow's extraction:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Stage
     - Setup, func slow (ns)
     - Hold, fast (ns)
     - Other
   * - clock trees, after repair
     - +0.038
     - +0.084
     -
   * - global routes, no repair
     - -0.205 (4 ends)
     - -0.019 (7 ends)
     - 19,797 tracks over the adjusted capacity
   * - routed, extracted
     - +0.153
     - +0.030
     - 0 router violations
   * - after the router's repair on extracted wires
     - +0.154
     - +0.029
     - 9 pins at or over a slew or capacitance limit, then 0
   * - after the ECO stage's limit repair
     - +0.158
     - +0.026
     - 66 cells added, 356 nets routed again, 0 router violations

The router's repair ran two rounds, both kept, with 16 repeaters and 19 new
sizes for the limits. On that layout sign-off's slow corner, which reads the
wire capacitance 12% above the kit's nominal rules, still found two pins
2.4% over their slew limit (2.568 ns against 2.507 ns) and one 0.07% over its
capacitance limit (300.2 fF against 300 fF). The ECO stage then repairs slew
and capacitance with 15% of each limit in hand (17 cells resized, 2
buffers), pads hold again where those changes took it under its margin (64
buffers) and routes the changed nets again. Sign-off's slack and electrical
checks on that layout pass: setup +0.133 ns, hold +0.051 ns, 19 of 19
electrical items. Before the ECO stage, on the routed layout alone, they read
setup +0.125 ns and hold +0.040 ns, and sign-off's setup lies 0.02 to 0.03 ns
under the flow's own figure in both readings.

The floorplan check gives 63.8% utilization (final revision 63% within 2
points), the comparison with the base finds every SRAM's place and
orientation and every shape of the power grid the same, the equivalence
proof of the routed netlist against the patched RTL passes, and the scan
chains are 16, the longest 1,307 flops, each shifting through in the scan
shift simulation. The routed ``clk_pix`` tree has 0.350 ns of register skew
against the timing plan's 0.25 ns, with every SRAM's advance within 0.30 to
3.00 ns; this joins the pending row ``clock_tree_limits``.

Whole sign-off run
------------------

The whole sign-off run with ``--record`` (``make final-signoff
SIGNOFF_FLAGS=--record``) on the final layout of trial 24, built from commit
6eb54fb in a worktree with the base built beside it, took 51 minutes with
eight jobs, after the project's checks of that make target (equivalence,
floorplan, clock tree with its pending row, pin order, reset simulations of
the RTL and the routed netlist, scan shift, frozen comparison)::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  bench        15 of 15 items passed, 170 s
    PASS  structure    7 of 7 items passed, 188 s
    PASS  placement    3 of 3 items passed, 243 s
    PASS  coverage     3 of 3 items passed, 302 s
    PASS  grid         7 of 7 items passed, 322 s
    PASS  crossings    12 of 12 items passed, 355 s
    PASS  equiv        6 of 6 items passed, 362 s
    PASS  antenna      1 of 1 items passed, 405 s
    PASS  macros       11 of 11 items passed, 618 s
    PASS  parasitics   3 of 3 items passed, 902 s
    PASS  electrical   19 of 19 items passed, 903 s
    PASS  corners      12 of 12 items passed, 910 s
    PASS  slack        42 of 42 items passed, 914 s
    PASS  frozen       6 of 6 items passed, 1003 s
    PASS  exceptions   3 of 3 items passed, 1511 s
    PASS  constrained  19 of 19 items passed, 1513 s
    PASS  clocks       13 of 13 items passed, 1513 s
    PASS  sdc          21 of 21 items passed, 1515 s
    PASS  power        4 of 4 items passed, 1798 s
    PASS  gatesim      22 of 22 items passed, 2138 s
    PASS  rtl          7 of 7 items passed, 2305 s
    PASS  routing      6 of 6 items passed, 2387 s
    PASS  drc          3 of 3 items passed, 2653 s
    PASS  ir           2 of 2 items passed, 2847 s
    PASS  mutants      2 of 2 items passed, 2857 s
    PASS  lvs          11 of 11 items passed, 3024 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bulbul_hr_final: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures went to ``runs/signoff.csv`` under ``bulbul_hr_final``: setup
+0.133 ns and hold +0.214 ns at the slow corner, hold +0.051 ns at the fast
one, static drop 0.177% on VDD and 0.175% on VSS, 185.1 mW at the typical
corner on the workload, 94,841 placed cells and 9.41 m of wire. The drc check
notes that the kit's extra rules were not run and that density was not
checked.

.. image:: images/final_route.png
   :width: 480
   :alt: routed final revision of trial 24, cells and clock wires on the base's floorplan

The picture is the final layout of trial 24 drawn by ``flow/image.tcl``
(cells, with the clock wires that it leaves on).
