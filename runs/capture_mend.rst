Capture mend
============

The candidate register set ``candidate_valid`` for every pixel at the
capture stage while ``block_fetch`` was set, and ``block_fetch`` with the
rest of a block's context is loaded only at a capture. A capture is skipped
when the pixel at slot 0 is a dropped beat and when the column counter stops
at 1,024 after an overrun. The pixels after such a skip fetched with the
block before's context:

- after a dropped beat at column 0, columns 1 to 7 of the new line fetched
  slots 1 to 7 again into block 127's half of the run buffer, so pixels of
  columns 1,018 to 1,023 of the line before were scored from the wrong runs;
- in a line run on past column 1,023, every beat fetched candidate 0 of
  block 127 again, the same four banks of each frame were read in every
  cycle, and both refill streams were held until the run-on line's ``eol``.

The mend (``eco/capture/rtl.patch``) also asks for ``pixel_framed`` at the
capture stage. Every framed pixel at a slot other than 0 follows a framed
pixel at slot 0 of its own block, whose capture took place, so no fetch, run
buffer load or bank read follows a skipped capture or a block that an error
has taken out of the frame. Every revision takes the patch: the base as an
ECO on its signed-off layout, release 1.2 of the final revision in a new
layout run, and the metal revision by a renewed change list on that layout.

Testbench
---------

The run ``capture`` (``eco/capture/tests.patch``) sends a frame whose
line 3 has no ``eol`` and runs on into line 4, then four frames with a
dropped beat at column 0 of lines 1, 2, 8 and 5 (``ip_valid`` low in two,
``mv_valid`` low in two), every beat flagged, vectors over the full range,
HEIGHT 10. The checker holds every pixel to the reference model, and from
32 cycles after the pixel stream finishes a frame no presented refill word
may wait more than four cycles. On the base's sources without the mend::

    refill stream 0 left a word waiting 5 cycles, 36 cycles after frame 0 finished (pixel line 3 column 1061)
    frame 1 line 0 column 1018: got y 133 c 46, expected y 182 c 211 (pass-through y 133 c 46, residency RESIDENT, phase 128)
    frame 2 line 1 column 1021: got y 85 c 147, expected y 70 c 89 (pass-through y 26 c 128, ...)
    BENCH FAIL 13 errors

The longest wait was 1,001 cycles on both streams. With the mend the run
passes on the base's, the final revision's and the metal revision's sources
and with ``N_CAND`` 4, in 61,434 cycles. The dropped-beat case shows only
where a stale fetch changes the weighted median's winner: with the bench's
default seed all four frames fail without the mend, but with seeds 2 to 6
between none and two of them do, and seed 5 misses that case. The run-on
case failed with every seed tried.

Base ECO
--------

The change list ``eco/capture/changes.txt`` places one ``sg13g2_and2_1``
on the fill cells beside the candidate register, between the register's D
net (``_022765_``, from the and2 ``_065046_``) and D, with
``u_cand.pixel_framed[6]`` as its second input. The ECO stage is the metal
revision's stage with cells allowed: it removes the fill cell under the new
gate and fills the gap that is left. Its first route stopped::

    [ERROR DRT-0073] No access point for eco_candidate_framed/A (sg13g2_and2_1). 1 pins have none

because every other net is held as it is and two wires crossed the new gate
on Metal1 and Metal2. The stage now routes again each net with a wire or via
on those layers over a placed cell, here ``clknet_leaf_1012_clk_pix`` and
``net28956``::

    metal route: 5 nets routed, 0 router violations, 0 antenna violations
    splice: 165504 of 165505 components and every other line outside NETS as in the start, 4 cells added or removed by the change list
    splice: 91618 of 91622 net entries compared, all as in the start

.. image:: images/base_eco_gate.png
   :width: 480
   :alt: rows round the new gate beside the candidate register, with the five rerouted nets

The picture (``make base-eco-image``) shows the rows round the new gate.
``tests/cases/base_eco_register_moved.sed``, which moves the candidate
register by one site in the patched DEF, stops the splice, and
``tests/cases/capture_gate_on_register.txt``, which places the gate on the
register, stops the ECO stage.

The base ECO's netlist is equivalent to the mended RTL in the project's
proof, its SRAMs and grid equal the base's, and its clock tree keeps the
timing plan's limits (skew 0.217 ns, least advance 0.325 ns). Its whole
sign-off run with ``--record`` on the layout of a6b50f0 gave SIGNOFF PASS
with 30 checks, frozen (placement, clock tree, pins and every layer but the
five nets) and the kit's DRC with its extra rules among them::

    PASS  frozen       18 of 18 items passed, 526 s
    PASS  drc          3 of 3 items passed, 3611 s
    SIGNOFF PASS bulbul_hr_base_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base, 3774d64
     - Base ECO, a6b50f0
   * - setup, slow corner (ns)
     - +0.444
     - +0.444
   * - hold (ns)
     - +0.102
     - +0.102
   * - cells added
     -
     - 1 gate, 2 fill cells, 1 fill cell removed
   * - nets routed again
     -
     - 5
   * - power (mW)
     - 154.8
     - 154.8
   * - IR drop VDD / VSS
     - 0.150% / 0.139%
     - 0.150% / 0.139%
   * - mutants (all / control)
     - 26 of 30 / 16 of 20
     - 26 of 30 / 16 of 20
   * - GDS
     - ``ff17df12…``
     - ``307e3722…``

The base ECO keeps the base's ID value, since the base has no ID tie
cells, so software cannot tell it from the base.

Release 1.2 laid out again
--------------------------

Release 1.2's sources take the mend after the final revision's patches, so
its layout was built again from synthesis (flow of 4d26062). On that layout
sign-off's clock pin slew passed, but two of the first layout's misses
stayed::

    fail slew/func/slow_1p08V_125C: 16 pins over; worst u_runbuf.g_half[0].g_run[0].u_gate.u_gate/SCE 3.344 ns (at most 2.507)
    fail setup/func/slow_1p08V_125C: -0.006662 ns (at least 0), u_refill_next.head_sof$_DFFE_PP0P_/Q to u_refill_next.head_data[55]$_DFFE_PP_/D

The scan enable reaches the run buffer's clock gates from an
``sg13g2_inv_1`` 1,000 um away. Both modes hold ``scan_en`` by case
analysis, so no repair of the flow timed those nets; with the case analysis
lifted the flow read the same pins at 3.0 ns. The setup path runs through a
``sg13g2_buf_4`` that drives 441 fF over a long wire into an
``sg13g2_nand3_1`` (0.73 ns), and sign-off read it 0.154 ns worse than the
flow's extraction, whose repair on extracted wires kept 0.1 ns. The ECO stage
now repairs setup to 0.2 ns and runs its limits repair with the scan enable
free in both modes (9bf68b4). A trial of that stage on the same routed
layout, then the build by make, gave the same DEF::

    eco: 267 cells added, 266 resized or moved, 1121 nets routed again, 0 router violations, 0 antenna violations
    finish: func_slow setup worst 0.219 ns, total 0.000 ns, 0 failing endpoints
    finish: func_fast hold worst 0.022 ns, total 0.000 ns, 0 failing endpoints

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - First layout, 8882331
     - Mended, 4d26062
     - Mended, 9bf68b4
   * - sign-off setup, func slow (ns)
     - -0.014
     - -0.007
     - +0.093
   * - sign-off hold (ns)
     - +0.010
     - +0.040
     - +0.037
   * - SCE slew at the clock gates, slow (ns, limit 2.507)
     - 4.18
     - 3.344
     - within the limit
   * - clock pins over 150 ps (typical)
     - 39, worst 540 ps
     - none
     - none
   * - flow setup / hold (ns)
     - +0.149 / +0.022
     - +0.147 / +0.024
     - +0.219 / +0.022
   * - register skew, least SRAM advance (timing plan, ns)
     - 0.687, 0.292
     - not measured
     - 0.541, 0.277
   * - placed cells, utilization
     - 97,326, 64.5%
     - not measured
     - 95,893, 64.4%

The timing plan's clock tree limits are still missed and stay in
``signoff/pending``: the registers spread from 1.580 to 2.121 ns, and
``u_linebuf_prev.u_bank_3`` and ``u_bank_8`` lead their read registers by
0.284 and 0.277 ns. Sign-off's own clocks check passes.

Metal revision on the new layout
--------------------------------

Islands 037 and 032 are still the nearest to the snapshot registers (59 and
68 um from their centre), so the change list keeps its gates and takes the
new layout's names of the nets and the and2. Its first route stopped::

    [ERROR DRT-0073] No access point for spare_037_and2/X (sg13g2_and2_1). 1 pins have none

because a Metal2 wire of ``u_cand.pixel_column[5]`` now crosses that spare.
The change list routes that net again with the new verb ``reroute``, and the
stage then routed 19 nets with no router violation. Equivalence with the
metal RTL, the comparison of SRAMs and grid and sign-off's frozen check
(18 of 18, 9d921ed) pass, and setup and hold read as release 1.2's. The
change list of the first layout stays in ``eco/metal/changes_first_layout.txt``
and runs with the ECO stage of cda1be8.

The metal revision's whole sign-off run with ``--record`` on that layout
failed on one item::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/runs: 13 runs (at most 12)
    SIGNOFF FAIL bulbul_hr_metal (not signed off): 29 passed; failed: design

Every other check passed, among them slack (+0.092 ns setup, +0.037 ns
hold), frozen, the kit's DRC with its extra rules, LVS and mutants. The
final revision's eleven runs, the metal revision's ``phasezero`` and the
capture mend's ``capture`` make thirteen, and sign-off allows twelve. The
miss stands in ``signoff/pending`` until one run of the metal revision's
testbench takes in another.

Twelve runs and the release runs
--------------------------------

The metal revision's run ``phasezero`` now sends the four frames of
``phases`` after its own ten, and ``phases`` is no longer listed on its own
in that revision (d025290). Its function checks then passed on the metal
sources::

    PASS  bench        16 of 16 items passed, 51 s
    PASS  coverage     3 of 3 items passed, 62 s
    PASS  mutants      2 of 2 items passed, 559 s

with 100% of lines, 99.7% of branches, 90% of mutants and 85% of the
control logic's. The folded run fails on the final revision's RTL and with
``tests/cases/metal_phase_ignored.patch``, as ``phasezero`` did alone. Two
other orders failed. After ``phases``, one of ``phasezero``'s COMMITs near a
``sof`` was taken a frame later, and at the capture frames' HEIGHT of 10 its
checks on the first and last pixels of a frame failed on the random
pictures (verification notes, Known weaknesses).

The metal revision's whole sign-off run with ``--record`` on the layout of
9d921ed, with the testbench of d025290, then gave SIGNOFF PASS in 70
minutes, beside a CI run on a clean clone::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 262 s
    PASS  slack        42 of 42 items passed, 974 s
    PASS  frozen       18 of 18 items passed, 1018 s
    PASS  lvs          11 of 11 items passed, 1604 s
    PASS  mutants      2 of 2 items passed, 2158 s
    PASS  drc          3 of 3 items passed, 4087 s
    SIGNOFF PASS bulbul_hr_metal: 30 passed; not applicable: rebuilt, levels, faults, record

Setup (+0.092 ns), hold (+0.037 ns) and power (184.6 mW) are those of the
failed run, so ``runs/signoff.csv`` did not change. The mutants check noted
that its survivors were not tried for equivalence, because the synthesis
step for that trial was killed (exit -9), with the CI run beside it. The
check passed on the caught share alone.

Sign-off's release runs (``--release``) on the working build, one at a time:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure
     - Base ECO, layout of a6b50f0
     - Release 1.2, layout of 9bf68b4
     - Release 1.3, layout of 9d921ed
   * - verdict
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - setup / hold (ns)
     - +0.444 / +0.102
     - +0.093 / +0.037
     - +0.092 / +0.037
   * - DRC, LVS
     - clean, the extra rules not run
     - clean, the extra rules not run
     - clean, the extra rules not run
   * - run time
     - 31 minutes
     - 34 minutes
     - 32 minutes

Each release run's ``record`` check held its figures to the ``--record``
run's (18 of 18 items). Release runs leave out the kit's extra DRC rules for
a design of over 10,000 cells, and the whole runs with ``--record`` passed
them. Release 1.2's clock tree, which the metal revision keeps, still misses the
timing plan's skew and advance (``signoff/pending``); sign-off's own clocks
check passed in every run.
