Release 1.0
===========

The base is tagged ``v1.0-base`` on commit af18806 and the final revision
``v1.0`` on commit 4579be6. The final revision was first routed in the base's
floorplan and signed off later (run record "Final revision: estimates from
the extraction rules"); the sections on it come after the base's.

Rebuild of the base from a clean clone
--------------------------------------

A clean clone of a4767e8, whose RTL, constraints, flow, make files, tools
folder and sign-off configuration are those of the tag, was built with an
empty HOME by ``make finish`` at four threads in 10 minutes. The placed DEF,
the final DEF and the final netlist are byte for byte those of the routed
design that was signed off (run record "Base on the frozen outline signed
off")::

    place/bulbul_hr.def rebuilt=ff9f09c44623bf25 signed=ff9f09c44623bf25
    final/bulbul_hr.def rebuilt=59cc2cd3bd8276b7 signed=59cc2cd3bd8276b7
    final/bulbul_hr.v   rebuilt=4556f2603d82c70b signed=4556f2603d82c70b

The GDS differs in its header only, which holds the time it was written. The
flow's own timing of the rebuilt design is that of the signed-off one (setup
+0.408 ns and hold +0.281 ns at the slow corner, +1.553 ns and +0.073 ns at
the fast one), so the sign-off figures in ``runs/signoff.csv`` hold for it.
CI's run on 5c61aaf, a clean clone of the same base inputs, gave the same
three files.

.. list-table:: Rebuilt against signed-off
   :header-rows: 1

   * - Figure
     - Signed off (590f082)
     - Rebuilt (clean clone)
   * - placed DEF, final DEF, netlist
     - as above
     - identical
   * - flow setup / hold, slow corner (ns)
     - +0.408 / +0.281
     - +0.408 / +0.281
   * - flow setup / hold, fast corner (ns)
     - +1.553 / +0.073
     - +1.553 / +0.073

Release run of the base
-----------------------

``signoff run --release`` on the same routed design, with the release bars,
gave SIGNOFF PASS in 44 minutes on eight cores, and held the figures to the
record::

    PASS  slack        42 of 42 items passed, 735 s
    PASS  rtl          7 of 7 items passed, 2169 s
    PASS  lvs          11 of 11 items passed, 2185 s
    PASS  ir           2 of 2 items passed, 2274 s
    PASS  mutants      2 of 2 items passed, 2573 s
    PASS  drc          3 of 3 items passed, 2607 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bulbul_hr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its drc check noted what a release of this size leaves out: ``the kit's
extra rules were not run: this is a release of over 10,000 cells`` and
``density was not checked``. A first release run was ended by the kernel for
lack of memory (``Out of memory: Killed process ... (python3)``) while other
runs shared the machine, and was started again alone.

The release run of the final revision was not made at that time, because it
had no routed layout then. It follows below.

CI
--

A clean clone of 5c61aaf passed ``.ci/run`` with an empty HOME in 50
minutes, against the aim of 30. The machine was shared at the time with a
release run of sign-off, a layout run of the final revision and a density
run, and one earlier release run was ended by the kernel for lack of memory,
so the figure is an upper bound, but CI was not timed alone.

Release run of the final revision
---------------------------------

``signoff run --release`` on the final layout of commit 4579be6 (the layout
of trial 24), at four jobs and for its first 33 minutes beside CI, gave
SIGNOFF PASS in 88 minutes with its figures held to the record::

    PASS  frozen       6 of 6 items passed, 795 s
    PASS  electrical   19 of 19 items passed, 3334 s
    PASS  slack        42 of 42 items passed, 3343 s
    PASS  drc          3 of 3 items passed, 3359 s
    PASS  lvs          11 of 11 items passed, 3777 s
    PASS  ir           2 of 2 items passed, 4870 s
    PASS  mutants      2 of 2 items passed, 5270 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bulbul_hr_final: 31 passed; not applicable: rebuilt, levels, faults

Its drc check notes, as for the base, that the kit's extra rules were not
run in a release of over 10,000 cells and that density was not checked.

CI with the final revision through its ECO stage
------------------------------------------------

A clean clone of 4579be6 passed ``.ci/run`` with an empty HOME in 1,969 s (33
minutes), against the aim of 30. The final revision's release run (above)
ran beside it at four jobs, and memory stood at 44 of 47 GB for a few
minutes while both ran mutant proofs and the RTL check, so the time is an
upper bound. The base's and the final revision's mutant checks took 1,258 s
and 1,345 s beside the two flows. The clone rebuilt the layouts that were
signed off::

    bulbul_hr_final/eco/bulbul_hr.def  rebuilt=7162c59408742551 signed=7162c59408742551
    bulbul_hr/place/bulbul_hr.def      rebuilt=ff9f09c44623bf25 signed=ff9f09c44623bf25
    bulbul_hr/final/bulbul_hr.def      rebuilt=59cc2cd3bd8276b7 signed=59cc2cd3bd8276b7
    bulbul_hr/final/bulbul_hr.v        rebuilt=4556f2603d82c70b signed=4556f2603d82c70b

The clock tree checks failed as listed in ``signoff/pending`` (the base's
routed tree, skew 0.277 ns and two SRAMs' advance 0.281 ns; the final
revision's ECO-stage tree, skew 0.251 ns), and CI went on past them under
that row.
