Final revision on the base's floorplan
======================================

The final revision is built by the same stage rules as the base, from the
sources that ``eco/eco.mk`` patches, in ``build/bulbul_hr_final``. Its
floorplan stage (``flow/frozen_floorplan.tcl``) links its own netlist and
reads the base's floorplan DEF without the base's nets and cells, so that
the die, rows, tracks, blockages, pins and the 22 SRAMs are taken as they are.
The stage stops if any SRAM or port is left unplaced, or if a pin is not at
the place that the base's pin file gives. The grid is then built by the
base's own power grid script on that floorplan, and the routed databases of
both revisions are compared by ``scripts/compare_frozen.tcl`` and by
sign-off's ``[frozen]`` check. A timing ECO stage (``flow/eco.tcl``) runs
between routing and fill in both revisions.

Unpatched sources
-----------------

Before the drop's patches were in ``eco/``, the final revision was built on
6888847 from a plain copy of the RTL, on the outline of that commit. Its
floorplan, power grid and final DEFs came out byte for byte equal to the
base's (final DEF sha256 ``1418b596…``), and its timing equal to the base's
in every scene. This shows that the floorplan read from the base's DEF loses
nothing that the layout needs.

Comparison
----------

On that pair the comparison passes::

    compare frozen: 22 SRAMs in the base
    compare frozen: grid wires in the base, Metal1 869, Metal5 7808, TopMetal1 62
    compare frozen: grid vias in the base, Metal1-Metal2 7566, Metal2-Metal3 7566, Metal3-Metal4 7566, Metal4-Metal5 22646, Metal5-TopMetal1 9364
    compare frozen: PASS, every SRAM's place and orientation and every shape of the power grid are the same

It was seen to fail on two edited copies of the final revision's DEF. The
first moves one line bank by one site and mirrors another::

    make compare-frozen FROZEN_STAGE=final FROZEN_EDIT=tests/cases/frozen_sram_shifted.tcl

    frozen case: u_linebuf_next.u_bank_0.u_macro moved 0.48 um east
    frozen case: u_linebuf_next.u_bank_1.u_macro mirrored
    compare frozen: sram u_linebuf_next.u_bank_0.u_macro: base RM_IHPSG13_1P_256x64_c2_bm_bist 30240 31500 MX, revision RM_IHPSG13_1P_256x64_c2_bm_bist 30720 31500 MX
    compare frozen: sram u_linebuf_next.u_bank_1.u_macro: base RM_IHPSG13_1P_256x64_c2_bm_bist 1065600 30240 MX, revision RM_IHPSG13_1P_256x64_c2_bm_bist 1065600 30240 R0
    compare frozen: FAIL, 2 differences

The second, ``tests/cases/frozen_strap_narrowed.tcl``, draws one Metal5 strap
0.2 um narrower::

    compare frozen: shape VDD Metal5 STRIPE 127740 680560 732740 682760: base 1, revision none
    compare frozen: shape VDD Metal5 STRIPE 127740 680660 732740 682660: base none, revision 1
    compare frozen: FAIL, 2 differences

A missing DEF and one cut off after 100 kB each ended with ``compare frozen:
FAIL, cannot read`` and exit status 1. Each run takes about 1.5 minutes.

Sign-off's ``[frozen]`` check was run on the base's own final DEF against its
power grid stage. With TopMetal1 and TopVia1 it passed all six items. With
Metal1 added it failed with 90,227 changes, all of them the router's Via1 on
cell pins (``_000001_ (Via1_XY new at 992.64 1937.04)``), so Metal1 to Metal5
are left to the project's script.

ECO stage
---------

With setup and hold met in every scene, ``flow/eco.tcl`` extracts the routed
design, times it and keeps it unchanged, in about 45 s::

    eco: routed func_fast hold worst 0.067 ns, 0 failing endpoints
    eco: setup and hold met in every scene, the routed design is kept as it is

Its repair path was tried by hand on the routed base of 6c93272, with the
``clk_pix`` setup uncertainty raised from 0.2 to 0.3 ns and its hold
uncertainty from 0.05 to 0.15 ns in a copy of the constraints, which is not
kept::

    eco: routed func_slow setup worst 0.308 ns, 0 failing endpoints
    eco: routed func_fast hold worst -0.027 ns, 154 failing endpoints
    eco: 4374 cells added, 1125 resized or moved, 11240 nets routed again, 0 router violations, 0 antenna violations
    eco: repaired func_slow setup worst 0.293 ns, 0 failing endpoints
    eco: repaired func_fast hold worst 0.008 ns, 0 failing endpoints

The incremental route ended with no violation and the stage took under a
minute. The buffer count is high because hold repair pads every end that
lies within its 0.02 ns margin of the raised uncertainty. The same trial on
6888847 gave 4,264 buffers and hold from -0.014 to +0.025 ns, with 0 router
violations. Only hold failed in both trials, so setup repair has not run.

The drop on the frozen outline
------------------------------

On 8662f4e, with the frozen outline of the locked limits and the SRAM
arrangement that was then being redesigned for it, both revisions were
built side by side with four threads each. The base routed and closed. The
final revision, with the patched RTL and tests, passed synthesis,
placement and the clock trees, and stopped at the route stage's check on the
global routes::

    global route: 11,178 gcell edges over the adjusted capacity by 15,492 tracks, all with free tracks
    repaired: func_slow setup worst -2.518 ns, total -1060.556 ns, 2674 failing endpoints
    hold repair: the rows are packed where 253 fixes of hold want their cells, and those that make way cost setup
    Error: route.tcl, 85 route: setup misses by 2.518 ns on the global routes, see global_route_paths.rpt

The worst path runs from ``u_match.ip_stage[50]`` to ``u_median.middle[44]``.
An ``sg13g2_inv_1`` on it drives 0.235 pF (1.384 ns), and the launching clock
arrives 0.53 ns after the capturing one. The base's global route had its own
miss of -2.470 ns before repair and +0.137 ns after it, with a tenth of the
overflow.

.. list-table:: Base and final revision on 8662f4e
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Final revision
   * - synthesized cells (without SRAMs)
     - 61,049
     - 71,066
   * - placed utilization, floorplan check
     - 57.7% (target 58 +/- 2)
     - 63.1% (target 63 +/- 2)
   * - placed setup ``clk_pix``, ideal clocks
     - +0.006 ns
     - −0.190 ns
   * - clock trees, setup and hold after repair
     - +0.676 / +0.100 ns
     - +0.435 / +0.100 ns
   * - global route overflow over adjusted capacity
     - 1,561 tracks
     - 15,492 tracks
   * - setup after repair on the global routes
     - +0.137 ns
     - −2.518 ns, stopped
   * - routed and extracted, setup and hold
     - +0.307 / +0.067 ns
     - not routed
   * - power grid and SRAMs against the base (pdn and cts DEFs)
     -
     - PASS
   * - sign-off ``[frozen]`` on the cts DEF
     -
     - PASS, 6 of 6
   * - sign-off early checks on the placed DEF
     -
     - PASS, 4 of 4

The final revision has 16% more cells and 9% more placed cell area than the
base, against about 8% more logic in the requirements, and its global route
overflows ten times as much in the same outline. Closing it is left to the
SRAM arrangement, which is being redesigned for the frozen outline, and to a
run record of its own.

On 6c93272 the final revision's checks were run on its clock tree stage,
which is as far as it goes, with ``make final-ci FINAL_CI_LAYOUT=cts
FINAL_CI_LAYOUT_CHECKS=macros,placement,grid``. The equivalence proof
against the patched RTL, the floorplan check (63.1% for a target of 63 +/- 2),
the clock tree check, the pin order check against ``doc/bulbul_hr_pins.csv``,
both reset simulations, the scan shift through all 16 chains and the
comparison with the base pass. Sign-off's macro, placement and ``[frozen]``
checks pass, and its grid check fails on the two SRAM clock feeders that the
clock tree stage adds, whose supply pins are connected only by the ECO
stage::

    fail pins: 4 supply pins are on no net of their kind (global_connect ties cells that were added late): sram_clock_buffer_0/VDD, ...

On 8662f4e the clock tree check had failed one SRAM branch at this stage
(``u_linebuf_prev.u_bank_4``, advance 0.285 ns against 0.30 ns), which
6c93272 no longer shows.

The route stage of 6c93272 stopped again, after 18 minutes with four threads
for the whole final revision, at 12,862 tracks of overflow and a setup miss of
2.561 ns after repair on the global routes. The worst path there runs from
``u_runbuf.g_align[5].next_half`` to ``u_runbuf.aligned_next[476]``, with the
capturing clock 0.45 ns earlier than the launching one. The base of the same
commit routed with 2,350 tracks of overflow and was extracted at +0.408 ns
setup and +0.073 ns hold.

Not run: the final revision's detailed route, ECO, fill and GDS, the
comparison of its routed database, its equivalence proof and every sign-off
check that needs a routed layout. The ECO's repair path has been run only on
the base with raised hold uncertainty.
