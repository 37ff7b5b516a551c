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
