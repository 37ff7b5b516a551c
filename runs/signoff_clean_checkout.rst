Sign-off from clean checkouts
=============================

The signed-off figures of both revisions came from whole sign-off runs on
build folders that had been kept between sessions, and the rebuilds from a
clean clone had been shown by CI, which stops at detailed routing and the
project's checks. Two clean clones were therefore built and signed off
whole, each with an empty HOME and a build folder of its own.

Head of the repository
----------------------

A clean clone of 1aa23a4 ran ``make -j2 signoff``, which builds both
revisions to GDS, runs the project's checks and then the whole sign-off run
of each revision without ``--record``, so that sign-off's record check
holds the run's figures to ``runs/signoff.csv``.

The base's flow took under four minutes to its GDS, and its placed and
final DEFs and its netlist are byte for byte those that were signed off. The
project's checks passed (floorplan, clock tree with 0.217 ns of skew, pins,
four-state reset simulation of the RTL and of the routed netlist, crossing
testbench, scan shift). The whole run, with the kit's extra DRC rules, took
45 minutes::

    PASS  gatesim      20 of 20 items passed, 624 s
    PASS  drc          3 of 3 items passed, 2673 s
            note: density was not checked
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bulbul_hr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final revision's flow then took six minutes, and its ECO-stage and
final DEFs and its netlist equal those of the build that was signed off. Its
whole run at eight jobs passed every check up to ``mutants`` (1,304 s) and
was then ended by the kernel for lack of memory while the DRC parts ran::

    Out of memory: Killed process 22200 (python3) total-vm:19312892kB, anon-rss:14888424kB
    make[1]: *** [flow/final.mk:104: final-signoff] Killed

Sign-off's own process held 14.9 GB at that moment, two synthesis processes
of its checks 7.7 and 6.7 GB and three DRC processes 2.9 to 3.8 GB, on a
machine of 47 GB with nothing else running. The same revision had passed
at eight jobs in an earlier session. ``make final-signoff`` with six jobs
was then run in the same clone, on the same build, after the hand-off views
below, and passed in 56 minutes::

    PASS  frozen       6 of 6 items passed, 389 s
    PASS  gatesim      22 of 22 items passed, 1832 s
    PASS  drc          3 of 3 items passed, 3241 s
            note: density was not checked
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bulbul_hr_final: 31 passed; not applicable: rebuilt, levels, faults

The figures of both runs equal those in ``runs/signoff.csv`` to the digits
held there (base setup +0.444 ns, hold +0.102 ns, 154.8 mW; final revision
setup +0.116 ns, hold +0.051 ns, 185.2 mW).

Changes that followed
---------------------

The whole runs of ``make signoff`` and ``make final-signoff`` now take six
jobs (``WHOLE_SIGNOFF_JOBS``), and CI's partial runs keep eight. The
``signoff`` recipe held the base's run and the recursive make of the final
revision's run on one shell line, so that ``make -n signoff`` ran the base's
whole sign-off run; it was started that way once in the kept build folder
and stopped. The recursive make now stands on a line of its own.

A clean clone of f284bdb, which has both changes, passed CI and then ran
``make -j2 signoff`` in the same folder, with the specification's locked
limits compared. It took 99 minutes for both revisions::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2817 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bulbul_hr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 2918 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bulbul_hr_final: 31 passed; not applicable: rebuilt, levels, faults

Both runs' figures again equal those in ``runs/signoff.csv``.

Record written from a clean checkout
------------------------------------

The record in ``runs/signoff.csv`` had been written by whole runs on the
kept build folders of 3774d64 and e5c0202. It was written again from a
clean clone of 4bf03ec, which reads the stages' views and scenes through
shared procedures and writes the GDS without dates. The clone first passed
CI with an empty HOME in 881 s, and then ran ``make -j2 signoff
SIGNOFF_FLAGS=--record`` in the same folder, with the specification's
locked limits compared, in 93 minutes for both revisions::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 298 s
    PASS  drc          3 of 3 items passed, 2740 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bulbul_hr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed, 318 s
    PASS  drc          3 of 3 items passed, 2654 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS bulbul_hr_final: 30 passed; not applicable: rebuilt, levels, faults, record

The rewritten ``runs/signoff.csv`` is byte for byte the committed one, so
the clone's working tree stayed clean. The base's placed and final DEFs and
netlist and the final revision's ECO-stage and final DEFs and netlist have
the checksums of the kept build folder. The GDS of each revision has the
same checksum in the clone and in the kept folder rebuilt at 4bf03ec
(base ``ff17df12…``, final revision ``c8c94987…``). ``make handoff
handoff-final`` in the kept folder wrote every view other than the GDS byte
for byte as before; the GDS differed from the earlier one in its dates
only.

Sign-off's ``rtl`` check, which compares the final netlist with the
RTL, settles all but 8 of 62,211 compare points of the base and all but 62
of 65,409 of the final revision by proof, and those, bits of the match
unit's difference sums (``u_match.sad``, ``u_match.chroma_sad``), by 20,000
random cycles, which the check allows. The project's own equivalence proof
of the routed netlists, run by CI in the same clone, ended for each revision
in an equivalence whose certificate its checker accepted, in the functional
mode with the SRAMs compared at their pins, with no point left to random
cycles.

Base release tag
----------------

A clean clone checked out at ``v1.1-base`` (337872d) built the base with
``make -j2 finish`` and the project's checks of that commit in five minutes.
Its placed and final DEFs and netlist are byte for byte those of the head's
base above. Sign-off's whole run with the tag's own configuration, which
leaves out the kit's extra DRC rules, took 20 minutes::

    PASS  drc          3 of 3 items passed, 1162 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bulbul_hr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Hand-off views
--------------

``make handoff handoff-final`` in the head's clone took 68 seconds. Every
view of both revisions (abstract, Liberty and SPEF of each corner, netlist,
both modes' SDC and the pin order) is byte for byte that of the kept build
folder. Each timing model is written in a session of its own, and the
models differ by corner as they should: the clock-to-output of
``px_data[0]`` at the smallest load and slew is 2.281, 1.421 and 0.927 ns
in the base's slow, typical and fast models, and 2.148, 1.341 and 0.881 ns
in the final revision's.

Antennas with drivers joined only above
---------------------------------------

The kit's antenna deck counts a driver's diffusion as protection of a gate
even where the two are joined only on a higher metal, which does not
protect the gate while the lower layers are etched. A copy of the deck was
made at run time, as the sign-off command's notes on closing (section
ihp-sg13g2) give it, in which a gate counts as protected on a layer only
where a diode or a driver joins it on that layer or below. It was run on
each revision's routed GDS (``klayout -b -r``, one thread, 21 and 24
minutes). Neither GDS has a marker in any antenna rule.

The copy was also run on a small layout written by
``tests/cases/antenna_driver_on_metal2.py``: a buffer input on 60 um2 of
Metal1 with nothing else on its net, and the same wire joined to a driver's
output only through Metal2. The copy marks both gates in every Metal1 to
TopMetal2 rule (ratio 333 against 200), and the kit's own deck marks only
the first.

Not run
-------

The density rules, for the reasons given in the run record "Fill for the
kit's density rules". The stricter antenna deck is not part of the flow or
of CI.
