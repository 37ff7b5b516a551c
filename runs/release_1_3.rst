Release 1.3: the metal revision
===============================

The metal revision changes release 1.2's final layout in metal alone: a
frame at PHASE 0 passes through, and the ID reads 0x02 (:doc:`../doc/interface`,
section Metal revision). Its RTL is the final revision's with
``eco/metal/rtl.patch``, and its model and testbench take
``eco/metal/tests.patch``.

Change list
-----------

The metal revision's synthesized netlist forms the new condition at
``u_cand.pixel_active[3]`` as an AND of the candidate unit's own term with
``a21oi(nor4(PHASE[7:4]), nor4(PHASE[3:0]), ~ENABLE)``. In release 1.2 the
same register takes ``and2 _102117_`` of that term and ENABLE. The change
list (``eco/metal/changes.txt``) builds ENABLE and PHASE other than 0 from
two NOR4, a NAND2 and an AND2 of the islands ``spare_037`` and
``spare_032``, 25 to 75 um from the frame snapshot's registers, and moves
``_102117_``'s input B to it. The ID's tie cells of bits 0 and 1 trade nets.
That changes 18 nets: the eight PHASE nets and ENABLE, which the spare gates
now also read, the spares' three tie nets that those inputs leave, the four
new nets and the two ID nets.

ECO stage
---------

``make metal-gds`` runs the stage of ``flow/metal.mk`` on release 1.2's
final database (commit aee1af8):

::

    metal eco: 18 nets changed
    metal route: 18 nets routed, 0 router violations, 0 antenna violations
    splice: 152012 components and every line outside NETS as in the start
    splice: 97355 of 97369 net entries compared, all as in the start
    splice: 18 changed nets spliced, 0 removed
    metal: 0 router violations in the layout

The flow's timing on the extraction of both layouts, by the same script:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Scene
     - Release 1.2
     - Metal revision
   * - func slow, setup
     - +0.149 ns
     - +0.149 ns
   * - func fast, hold
     - +0.022 ns
     - +0.022 ns
   * - shift slow, hold
     - +0.023 ns
     - +0.023 ns

The splice's comparison fails on a DEF in which one wire of a net outside
the change list was moved (``make METAL_DIR=... METAL_SPLICE_EDIT=
tests/cases/metal_other_net_moved.sed .../splice/bulbul_hr.def``)::

    splice: error: net _000002_ differs from the start, and the change list does not change it

Checks
------

- A clean clone of 9af0c6d, with the metal patches and the change list
  committed in ``eco/metal/``, rebuilt the final revision (``make
  final-finish``) with the same synthesized netlist, placed and final DEFs,
  final netlist and GDS (``cf3ca9c2…``) as the working build, byte for byte.

- The equivalence proof of the metal revision's routed netlist against its
  RTL passes (``make metal-checks``), as does that of release 1.2's against
  the final revision's RTL.
- The SRAMs and the power grid are those of release 1.2
  (``metal-compare-frozen``).
- The clock tree check reads release 1.2's tree, with the same three items
  failing (run record "Release 1.2: spare islands").
- The metal revision's testbench, with the new run ``phasezero`` and the
  PHASE 0 frame of ``phases``, passes its 12 runs with 32 cycles of latency
  in each. Coverage reached 840 of 840 lines and 292 of 293 branches, and
  the mutants 27 of 30 and 17 of 20 control mutants, on the patch before
  two edits of its comments. With the RTL's PHASE
  condition taken out (``tests/cases/metal_phase_ignored.patch``) the runs
  ``phasezero`` and ``phases`` fail. No mutant fell in the new gate, so the
  mutant figures say nothing about it.

Sign-off
--------

The whole run with ``--record`` (six jobs) stopped at 1,444 s, when the
machine's memory ran out with a CI run of a clean clone beside it, and
wrote no report or record. By then 25 checks had ended:

::

    PASS  frozen       18 of 18 items passed, 566 s
    PASS  equiv        6 of 6 items passed, 335 s
    PASS  bench        16 of 16 items passed, 97 s
    OPEN  electrical   15 of 19 items passed, 483 s
    OPEN  slack        41 of 42 items passed, 487 s
    OPEN  clocks       11 of 13 items passed, 870 s
    PASS  lvs          11 of 11 items passed, 1265 s
    PASS  routing      6 of 6 items passed, 1369 s
    PASS  gatesim      24 of 24 items passed, 1444 s

with lock, design, size, structure, placement, crossings, antenna,
parasitics, corners, grid, coverage, macros, exceptions, constrained, sdc
and power passed too. The three open checks fail exactly release 1.2's
items, which ``signoff/pending`` lists for both. The frozen check read the
allowed changes on Metal1 to Metal5 and their vias only on the change
list's nets (14 to 18 of them on each layer). The remaining checks were run
alone (``--only rtl,ir,mutants,drc``, eight jobs):

::

    PASS  ir           2 of 2 items passed, 882 s
    PASS  mutants      2 of 2 items passed, 889 s
    PASS  rtl          7 of 7 items passed, 933 s

The kit's DRC with its extra rules, started at the same time, was still
running when this record was written, and its result is not reported
here. Release 1.2's layout passed it, and the metal revision differs from
it in the wiring of 18 nets.

The metal revision is not signed off and not tagged, since release 1.2's
three items stay open in it.
