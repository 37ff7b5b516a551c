Clock ECO on the routed design
==============================

The routed trees of both revisions missed the timing plan's clock tree
limits (run record "Clock tree limits on the routed base"), and four changes
to the tree stage had not mended that. The cause is that the tree stage
balances on estimated wires, and the extraction of the routed design reads
the long leaf wires heavier than the short ones. This run measures the
trees on the extracted routes instead, and mends them after routing.

Measurement
-----------

On the routed base of 3774d64's parents (the signed-off layout of 590f082
rebuilt byte for byte), with the flow's extraction at the slow corner, the
registers of ``clk_pix`` were grouped by the leaf net at their clock pins.
Only a few leaves were outside a window of 0.22 ns below the latest register
(1.563 ns)::

    clknet_leaf_469_clk_pix   6 registers at 1.287 ns, 0.056 ns early, 0.276 ns of room
    clknet_leaf_467_clk_pix   7 registers at 1.293 ns, 0.050 ns early, 0.269 ns of room
    clknet_leaf_17_clk_pix    7 registers at 1.335 ns, 0.008 ns early, 0.227 ns of room
    ... 7 more leaves up to 0.007 ns early

and the read registers of ``u_linebuf_prev.u_bank_0`` and ``u_bank_5``, which
the SRAMs led by 0.281 ns, lay on other leaves. On the final revision 41
leaves were early, from 1.451 to 1.579 ns against a latest register at
1.799 ns. The late side is a few gated leaves in both revisions.

Change
------

A clock ECO stage (``flow/clock_eco.tcl``) now runs between routing and the
timing ECO. On extracted wires it finds each leaf net whose first register
arrives before the clock's latest register less 0.22 ns, or before its
SRAM's clock plus 0.33 ns for a read register, and puts one ``sg13g2_buf_4``
after that leaf's driver. A leaf is delayed only where its latest register
has at least 0.15 ns of room before the clock's latest, one buffer's delay
with margin. The other cells are locked while the new buffers are legalized,
the changed nets are routed again from incremental global routes, and the
stage extracts again and reports the figures. The aims, 0.03 ns inside the
plan's limits, and the cell are in ``flow/settings.tcl``.

A trial on the base's routed database, with the ten leaves of the skew
window alone, delayed each leaf by 0.116 to 0.127 ns and gave a skew of
0.218 ns with no router violation, in 13 seconds.

Results
-------

.. list-table:: Base, slow corner, the flow's extraction
   :header-rows: 1

   * - Figure
     - Routed, before
     - After the clock ECO stage
     - Limit
   * - ``clk_pix`` registers
     - 1.286 to 1.563 ns, skew 0.277 ns
     - 1.345 to 1.563 ns, skew 0.217 ns
     - 0.25
   * - ``clk_fab`` skew
     - 0.017 ns
     - 0.017 ns
     - 0.25
   * - least SRAM advance
     - 0.281 ns (``u_linebuf_prev.u_bank_0`` and ``u_bank_5``)
     - 0.325 ns (``u_linebuf_prev.u_bank_0``)
     - 0.30
   * - leaves delayed
     -
     - 29 (10 for skew, 19 for the two SRAMs' read registers)
     -
   * - setup / hold, func, slow corner
     - +0.408 / +0.281 ns
     - +0.408 / +0.281 ns
     -
   * - setup / hold, func, fast corner
     - +1.553 / +0.073 ns
     - +1.553 / +0.073 ns
     -
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
     -

The worst paths are untouched by the delayed leaves, so the ECO stage still
finds setup and hold met in every scene and keeps the layout as it is. The
clock tree check (``make clock-tree-listed``) passes on the base's final
stage. One leaf, ``clknet_leaf_1088_clk_pix``, 0.005 ns early, had only
0.144 ns of room and was left; it lies inside the window on the final
figures. The picture of the routed base is ``runs/images/route.png``.

The base was then built from a clean build folder of 3774d64 and signed off
by the whole run (section "Sign-off" below).

Final revision
--------------

The same stage was tried on the final revision's routed database. Its
rows are fuller (63.8%). The 41 delayed leaves then arrived 0.05 to 0.5 ns
late, and the registers spread over 0.757 ns (1.554 to 2.311 ns). With the
buffers put at their drivers' locations they spread over 0.572 ns. The
cause is the legalizer: with the routed cells locked it found room for the
new buffers only far from their drivers, 210 to 470 um for the four
leaves read. In the second trial, which put
them at the drivers, ``clock_delay_1_40025`` of ``clknet_leaf_66__001391_``
ended 308 um from its driver and the leaf's two nets grew from 71 to 896 um
of wire, and ``clknet_leaf_80__001391_`` from 114 to 1,428 um. The
incremental global route of the 82 changed nets also left an overflow and
was rerouted with the nets round it. With each early leaf's driver made
``sg13g2_buf_1`` in place of a buffer, the registers spread over 0.328 ns
(1.481 to 1.809 ns, the latest register now later). A second routed round on the
first trial's database overflowed across the whole die (311,248 router
violations). The stage therefore measures the final revision's trees and
leaves them as they are (``clock_eco_rounds`` is 0 for it), and the final
revision's ECO-stage and final DEFs are byte for byte those that were
signed off. Its miss stays listed in ``signoff/pending`` as
``clock_tree_limits``: 0.348 ns of register skew, every SRAM's advance met.

Not tried: delaying the final revision's early leaves with a delay cell at
each leaf's driver and no new net detour, speeding its late gated leaves,
or routing the new nets on held tracks. The run record "Clock ECO on the final revision's
full rows" later found where the rows had no room and delayed those leaves
by making their drivers smaller in place.

Sign-off
--------

The whole sign-off run with ``--record`` on the base built from 3774d64
gave SIGNOFF PASS with 29 checks passed (frozen, rebuilt, levels, faults and
record not applicable), in about 20 minutes with ``-j 8``. The project's
checks on the same build passed: the equivalence proof of the routed
netlist, the floorplan check, the clock tree check, the pin order check, the
four-state reset simulation of the routed netlist and the scan shift
simulation::

    PASS  setup        func slow 0.44398 ns, u_linebuf_prev.u_bank_3.u_macro/A_DOUT[14] to u_linebuf_prev.bank_q[206]$_DFF_P_/D
    PASS  hold         func fast 0.10229 ns, u_linebuf_prev.bank_q[68]$_DFF_P_/Q to u_linebuf_prev.bank_q[69]$_DFF_P_/SCD
    PASS  ir           VDD 0.15017 %, VSS 0.1385 % (at most 2)
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed (extra rules and density not run)
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS bulbul_hr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Base, sign-off figures
   :header-rows: 1

   * - Figure
     - 590f082 (before)
     - 3774d64 (clock ECO)
   * - setup, func, slow corner
     - +0.412 ns
     - +0.444 ns
   * - setup, shift, slow corner
     - +23.599 ns
     - +25.002 ns
   * - hold, fast / slow corner
     - +0.107 / +0.305 ns
     - +0.102 / +0.305 ns
   * - static IR drop, VDD / VSS
     - 0.150% / 0.139%
     - 0.150% / 0.139%
   * - power, typical corner
     - 154.6 mW
     - 154.8 mW
   * - standard-cell area
     - 1,848,210 um2
     - 1,848,630 um2
   * - wire length
     - 7,910,690 um
     - 7,910,820 um

Setup gained 0.032 ns, because the worst read path now ends on a read
register that the stage delayed. The worst hold path lost 0.005 ns at the
fast corner. ``runs/signoff.csv`` holds the new figures of the base; the
final revision's rows are those of its unchanged layout.

CI
--

A clean clone of 3774d64 passed ``.ci/run`` with an empty HOME in 728 s,
with nothing else running on the machine. It rebuilt the files of the
signed-off layouts byte for byte::

    bulbul_hr/place/bulbul_hr.def        ff9f09c44623bf25 (as at 590f082)
    bulbul_hr/final/bulbul_hr.def        76fa41dd29281a7d (as signed off here)
    bulbul_hr/final/bulbul_hr.v          86f021d25dede8e5 (as signed off here)
    bulbul_hr_final/eco/bulbul_hr.def    7162c59408742551 (the final revision's, unchanged)

The final revision's clock tree check in CI reads its ECO stage with wires
estimated from placement, since that stage writes no SPEF under the name
that the check takes, and it read 0.251 ns of skew there; on the final
stage with the extracted SPEF it reads 0.348 ns, the figure that
``signoff/pending`` gives.

Release run
-----------

``signoff run --release`` on the same base build (b045a2d, whose base inputs
rebuild the signed-off files byte for byte) gave SIGNOFF PASS with 30 checks
passed, its record check holding the figures of ``runs/signoff.csv``::

    PASS  routing      6 of 6 items passed, 767 s
    PASS  lvs          11 of 11 items passed, 835 s
    PASS  drc          3 of 3 items passed, 927 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bulbul_hr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The base with the clock ECO stage is release 1.1 of the base. As at release
1.0, the kit's extra DRC rules and density were not checked.

The final revision's whole sign-off run on its build of a570d8c (``make
final-signoff``, without ``--record``), whose ECO-stage and final DEFs are
byte for byte those signed off, gave SIGNOFF PASS with 31 checks passed
(rebuilt, levels and faults not applicable). The project's clock tree check
on it failed on the listed skew, 0.350 ns, as before::

    FAIL  skew clk_pix     19596 registers at 1.451 to 1.801 ns, mean 1.659 ns, skew 0.350 ns (limit 0.25)
    SIGNOFF PASS bulbul_hr_final: 31 passed; not applicable: rebuilt, levels, faults
