Verification
============

The block is verified against the interface specification by a
self-checking top-level testbench that compares every output pixel with the
reference model, and by sign-off's checks of coverage, mutants, equivalence,
crossings, timing and the layout. The project's own checks are listed below.
The commands and their options are kept in the tools folder.

On every landing CI (``make ci``) runs, for the base, sign-off's lock,
design, bench, coverage and mutant checks on the RTL, the flow to the GDS,
the equivalence proof of the final stage's netlist against the RTL, sign-off's
macro, placement, grid, antenna and slack checks on the routed design and its
early checks on the placed one, the floorplan check, the clock tree check,
the pin order check, the four-state reset simulation of the RTL and of the
final stage's netlist, the refill unit's testbench, the crossing testbench
and the scan shift simulation of the final stage's netlist. The clock tree
check passes on both revisions' routed stages since the clock ECO stage, and
a miss fails CI. For the final revision CI runs sign-off's function checks on the
patched sources, the flow from the base's floorplan through the clock ECO
and ECO stages,
the equivalence proof, the project's checks on that stage, the frozen
comparison and sign-off's early, macro, placement, grid, antenna, slack and
frozen checks. Sign-off's routing check, about 18 minutes a revision, runs
only in the whole sign-off run; CI takes the router's own count of
violations.
The other targets in the table run by hand. Sign-off's remaining checks,
among them the testbench on the synthesized and the final netlist, run only
in the whole sign-off run (``make signoff``).

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Target
     - Runs
     - Fails when
   * - ``make sim``
     - the reference model's own cases, then the ten testbench runs on the RTL
     - a run ends without BENCH PASS, or any line says BENCH FAIL
   * - ``make sim-ncand4``
     - the ten runs on the RTL built with ``N_CAND`` = 4
     - as for ``make sim``
   * - ``make sim-refill``
     - the refill unit alone, four runs
     - as for ``make sim``
   * - ``make equiv``
     - the netlist of the routed database against the RTL
     - the checker does not prove the two equal (any exit but 0)
   * - ``make scan-shift``
     - the netlist of the routed database in shift mode
     - a scan output does not repeat its scan input after exactly the
       chain's length, or a chain cannot be traced
   * - ``make xcheck``
     - the RTL in four states through both resets, idle inputs, random
       traffic and each reset alone
     - ``px_valid``, ``rf_prev_ready``, ``rf_next_ready``, ``ahb_readyout``
       or ``ahb_resp`` is unknown at a sample
   * - ``make xcheck-netlist``
     - the same simulation on the netlist of the routed database
       (``XCHECK_STAGE``, by default the stage that CI judges, ``final``)
       with the kit's cell models
     - as for ``make xcheck``, or the log has no line saying that no control
       output was unknown
   * - ``make pins-check``
     - the pin file that the floorplan step wrote against the committed pin
       order (``doc/bulbul_hr_pins.csv`` and the integration notes' table);
       its failing case is given in the integration notes, section Pins
     - a pin differs in name, place in the order, edge, layer or centre, or
       the file is missing or has a line that cannot be read
   * - ``make sim-crossing``
     - the register file and the configuration crossing with synchronizers
       that resolve a late change either way, through 40,000 trials of two
       pixel resets and one COMMIT
     - a COMMIT reported CANCELLED is in use after the resets, a COMMIT is
       neither taken nor cancelled, CANCELLED is set with no COMMIT, BUSY
       stays 1, or the log has no ``CROSSING PASS``
   * - ``make compare-frozen``
     - the final revision's SRAMs and power grid against the base's final
       DEF
     - an SRAM's master, place or orientation, or a wire or via of the grid,
       differs, or either DEF cannot be read

Testbench
---------

The testbench drives the pixel stream, both refill streams and the AHB-Lite
bus, and predicts each output pixel from the reference model with the
settings of the pixel's own frame. Where the specification leaves a choice
open (a COMMIT that meets a ``sof`` close to the crossing, or a line whose
residency is decided within a few cycles), it accepts either outcome and
prints how it decided. It drives and samples at falling edges. Every run
checks every output pixel, the counters and the latency, and prints
``FIGURE latency_cycles``. The run ``workload`` also prints
``FIGURE pixels_per_cycle`` and gives the activity for power.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Run
     - Covers
     - Pixels checked
   * - ``workload``
     - three frames of 16 lines with no gap between lines, occlusion bands
       and moving vectors, as a sustained load
     - 49,152
   * - ``phases``
     - phases 37, 93, 201 and 0 in turn, small odd and even offsets, random
       occlusion, Cb and Cr of every output column
     - 65,536
   * - ``edges``
     - extreme vectors at the first and last blocks and lines, HEIGHT 20,
       phases 128, 255 and 1
     - 61,440
   * - ``candidates``
     - every pixel occluded, random vectors, four weight settings (among
       them BASE 0 with the largest BONUS), HEIGHT 12
     - 49,152
   * - ``registers``
     - reset values, unused bits, unmapped addresses, ERROR for byte,
       halfword and misaligned transfers, a read in the data phase of a write,
       COMMIT while BUSY and during a pixel reset, STATUS set against clear
     - 16,384
   * - ``pixreset``
     - a pixel reset in mid-frame and mid-refill with a beat, a refill word
       and a bus access just after it, the snapshot's reset values, a pending
       COMMIT cancelled, two pixel resets close together around one COMMIT,
       a COMMIT from one cycle before a reset to well inside it, a new
       COMMIT restoring the settings
     - 138,509
   * - ``fabreset``
     - a fabric reset in mid-frame with a write in the first cycle after it,
       the snapshot kept, a pending COMMIT dropped, a later COMMIT taken
     - 81,920
   * - ``framing``
     - a dropped beat with ``eol``, a short line followed at once by the
       next, a long line, a gap in a line, a dropped beat, frames of the wrong
       height and a short refill line
     - 211,966
   * - ``align``
     - a refill stream that stops for a frame and comes back out of step,
       an underrun in mid-frame and the recovery
     - 98,304
   * - ``settings``
     - a COMMIT shortly before a boundary without blanking, and COMMITs that
       meet a ``sof`` at offsets of −3 to +7 cycles from the crossing
     - 147,456
   * - ``capture``
     - a line run on past column 1,023, then a dropped beat of each kind at
       column 0, with block 127 of the line before checked and refill words
       held to four cycles of waiting once the frame is finished (in every
       revision's sources, from ``eco/capture/tests.patch``)
     - 51,196

All ten runs pass on the RTL of d61f5c6 with ``FIGURE latency_cycles 32``,
and ``workload`` gives ``FIGURE pixels_per_cycle 1.000``. The build with
``N_CAND`` = 4 passes the same ten runs with the same figures, which shows
that the latency does not depend on the candidate count. The ten runs took
about 17 s when the testbench was built by Verilator directly and about 45 s
through the simulator's front end, which ``make sim`` uses, before the run
``pixreset`` grew by the overlapping resets below. On a loaded machine the
ten runs of ``make sim`` now take about 106 s, ``pixreset`` 16 s of them, and
sign-off's bench check, run alone with two jobs, passes all ten with 34.3 s
of simulation (``rtl_simulation_s``), against the 40 s that sign-off asks
of the runs together.

Overlapping pixel resets
~~~~~~~~~~~~~~~~~~~~~~~~

The run ``pixreset`` checks the rows of the table in :doc:`interface`,
section Pixel resets and COMMIT, that a zero-delay simulation can reach. Each
case starts with STATUS cleared and the pixel path idle, so that no ``sof``
takes the COMMIT unless the case sends one. Once both resets are over, the
bench reads BUSY and STATUS and compares all three STATUS bits, then sends a
short frame and checks every pixel against the reset values.

.. list-table::
   :header-rows: 1
   :widths: 44 28 14 14

   * - Case
     - Row of the table
     - STATUS expected
     - Result
   * - two resets, the second asserted at the first ``clk_pix`` cycle after
       the first is released, no COMMIT
     - none pending
     - 0x2
     - pass
   * - COMMIT pending, two resets 1 and 2 ``clk_fab`` edges apart
     - pending when PIX_IN_RESET rises for R1
     - 0x6
     - pass
   * - COMMIT accepted as soon as PIX_IN_RESET reads 0 after R1, R2 at once
     - still pending when it rises for R2
     - 0x6
     - pass
   * - the same COMMIT taken at a ``sof`` and BUSY read 0 before R2
     - acknowledged before it rises for R2, and the frame between the
       resets uses it
     - 0x2
     - pass
   * - COMMIT address phase at the ``clk_fab`` edge before the pin falls and
       at the next five edges
     - OKAY at offsets −1 to 1 (pending, or data phase as PIX_IN_RESET
       rises), ERROR at 2 to 4 (address phase with PIX_IN_RESET at 1)
     - 0x6 after OKAY, 0x2 after ERROR
     - pass

The bench's model now treats a COMMIT whose OKAY data phase ends while
``rst_pix_n`` is low as cancelled at once, as the specification's rule for a
COMMIT pending in a cycle with PIX_IN_RESET at 1 gives. The offsets count
the ``clk_fab`` edges at which the address phase is taken, from 0 at the
first edge after ``rst_pix_n`` falls. The bench also fails when a COMMIT at
offset 3 or later, where PIX_IN_RESET is 1 whichever way its synchronizer
resolves, is answered OKAY.

Not checked: a COMMIT taken at a ``sof`` shortly before a reset, whose
CANCELLED bit the specification leaves open within one ``clk_fab`` cycle; the
cycle in which BUSY falls and CANCELLED rises; a request raised in the very
cycle that registers R2; and the order of two synchronizers that resolve one
edge in opposite ways, which a zero-delay simulation never shows. The earlier
arming rule of the crossing (``tests/cases/arm_on_the_reset_edge.patch``)
passes all these cases, so the finding itself is caught only by
``make sim-crossing``.

``tests/cases/commit_in_reset_not_cancelled.patch`` is the failing case. It
leaves the COMMIT of the data phase out of the term that sets CANCELLED, so a
COMMIT whose data phase meets the rise of PIX_IN_RESET is dropped without
CANCELLED::

    make sim-run RUN=pixreset SIM_PATCH=tests/cases/commit_in_reset_not_cancelled.patch

It failed with::

    ERROR 741191.7 ns: COMMIT at reset offset 1, OKAY: STATUS 0x00000002, expected 0x00000006

The bench before these cases passed ``pixreset`` and ``registers`` on the
same patch.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Sign-off measures code coverage and mutant detection on the testbench's ten
runs. Both pass. The figures below are from the run on d61f5c6, after the
tests described below were added.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Measured
     - Sign-off's bar
   * - lines
     - 812 of 812 (100%)
     - 90%
   * - branches
     - 287 of 288 (99.7%)
     - 90%
   * - mutants caught, all modules
     - 26 of 30 (86.7%)
     - 85% (26 of 30)
   * - mutants caught, control logic
     - 16 of 20 (80%)
     - 70%

The branch not taken is the bypass of the reset synchronizer in shift mode,
which the testbench never enters.

The first mutant run caught 24 of 30 and 14 of 20. The runs were then
strengthened: ``px_valid`` and both ``rf_*_ready`` must fall before the next
clock edge after ``rst_pix_n`` falls, framing errors are placed at columns
across a block, one- and two-cycle pixel resets cancel a pending COMMIT just
before a start of frame, the phases include odd values, a frame runs with
ENABLE at 0, and lines follow each other with varied gaps. Eight survivors
remain and are not caught by the testbench:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Survivor
     - Reading
   * - a run-buffer clock gate's clock inverted
     - not seen in a zero-delay simulation, which captures the same data
       half a cycle early
   * - a vector-row SRAM's read enable held during its own writes
     - its output is never used before the next read
   * - bit 4 of the scaled vertical offset inverted
     - the rounding reads bits 9 and up only
   * - a frame-start flag of the candidate unit without reset
     - reloaded with 0 by the edges that the reset synchronizer guarantees
   * - the candidate phase captured in every cycle
     - the phase never changes within one block
   * - a write-buffer line tag stuck, counting a line written a few cycles
       early
     - inside the window in which the specification leaves residency open,
       and no fetch reads those words that early
   * - fetches kept on for lines that pass through
     - the specification does not say whether such lines are fetched, so no
       pixel shows it
   * - the pixel side of the snapshot handshake armed without the request
       seen low
     - the request falls one ``clk_fab`` cycle after the fabric's view of the
       pixel reset, which is before the pixel side can arm at 6.45 ns and
       10 ns, and the crossing bench catches it with ``clk_fab`` at 20 ns

Refill unit
-----------

``tb/hr_refill_tb.sv`` tests ``hr_refill`` on its own, against the rules of
the interface specification (section Refill streams) and the timing of the
unit's inputs in the plan (section Refill acceptance). It drives the refill
stream with random valid gaps, the pixel path's ``sof``, fetched-line count
and done level as the candidate unit gives them, and a write taken in each
cycle in which its bank is not read, with four consecutive banks read in half
of the cycles. The reference inside the bench follows the stream word by word
and checks in every cycle:

- every stored word, in stream order, against its bank, address and data
  (bank ``g mod 10`` at address ``g div 10``, with
  ``g = 256 × (line mod 10) + word``), and every dropped word against the
  framing rules;
- that an entry of the write buffer holds its address and data while it
  waits, and that its request falls exactly when its write is taken;
- ``matched`` against the alignment state, with the pixel ``sof`` seen one
  cycle late as the plan gives it;
- ``lines_written`` against the lines whose words have all left the buffer;
- the framing errors, one pulse each, counted against the reference;
- ``rf_ready`` low in reset and in the first cycle after it, and high in the
  second.

The acceptance is held to a window, because the plan allows the unit to take
a word up to two cycles after the rule allows it. A word stored before the
rule allows it, judged with the pixel inputs of that cycle, fails. So does a
word whose bank entry is free and which the rule has allowed for more than
two cycles, or four when a dropped word was ahead of it in the port buffer.

.. list-table:: Seed 1
   :header-rows: 1
   :widths: 12 46 14 10 18

   * - Run
     - Covers
     - Words stored
     - Framing errors
     - Latest store
   * - ``steady``
     - HEIGHT 12, the stream ahead and held at line 6 until the first pixel
       ``sof``, then five frames, with a pixel frame gap long enough for the
       stream to get ahead again every other frame
     - 15,360
     - 0
     - 2 cycles
   * - ``behind``
     - the pixel path starts first and runs three times as fast as the
       stream, which falls behind, and one frame at a sixteenth of the rate
     - 12,288
     - 0
     - 0 cycles
   * - ``framing``
     - HEIGHT 6, 40 words before the first ``sof``, a short line, 30 words
       past a frame's end, a last line one word short, and a pixel frame cut
       short by an error
     - 9,059
     - 3
     - 0 cycles
   * - ``reset``
     - three resets of one to three cycles in mid-frame, words in the first
       cycle after each, and the stream's first ``sof`` before and after the
       pixel path's
     - 12,949
     - 0
     - 2 cycles

Seeds 2 and 3 pass as well. ``make sim-refill`` builds and runs the four runs
in under 2 s here, with the simulator's build cache warm.

``tests/cases/refill_no_clear_after_sof.patch`` is the failing case. It
removes the clear of the fetched-line comparison in the two cycles after a
pixel ``sof``, in which the registered count is still that of the frame
before::

    make sim-refill REFILL_PATCH=tests/cases/refill_no_clear_after_sof.patch

The run ``steady`` failed at the two pixel frames that found the stream ahead
after a finished frame::

    ERROR cycle 13311: line 6 word 0 stored before the rule allows it (MATCHED, 0 lines fetched)
    ERROR cycle 13312: line 6 word 1 stored before the rule allows it (MATCHED, 0 lines fetched)
    ERROR cycle 23615: line 6 word 0 stored before the rule allows it (MATCHED, 0 lines fetched)

Two more edits of the RTL were tried by hand. The full-frame flag one line
late failed ``framing`` and ``reset``, and line 6 open while the stream is
ahead failed ``steady`` and ``reset``. A port buffer that takes a word only
when it is empty passed every run, because the bench does not measure the
refill rate.

Equivalence
-----------

The netlist written from the routed database (``EQUIV_STAGE``, by default the
stage that CI judges, ``final``) is proved equal to the RTL. The scan outputs are removed from both
sides and ``scan_en`` is held at 0, so the proof covers the functional mode.
Both clocks are declared, registers are matched by the checker rather than by
name, and the 22 SRAMs are compared at their pins. The checker does not look
for glitches on clocks and resets. The proof passed on the placed netlists
after the refill change (run record "Refill and alignment paths closed in the
RTL") and after the pair merge (run record "Read words merged in the
channels"), and on the routed netlist of 452b17d, whose fill cells, antenna
diodes and jumpers the checker sets aside. Only the checker's exit status 0
counts as a pass.

Sign-off's own ``rtl`` check of the final netlist against the RTL settles
most compare points by proof and the rest by 20,000 random cycles, which it
allows: 8 of 62,211 in the base and 62 of 65,409 in the final revision, all
bits of the match unit's difference sums, in the whole runs from the clean
clone of 4bf03ec (run record "Sign-off from clean checkouts"). The project's
proof above leaves no point to simulation; its checker accepted the
certificate of each revision's routed netlist in CI on that clone.

Scan shift
----------

The netlist is written from the routed database (``SCAN_SHIFT_STAGE``, by
default ``final``), so the clock tree, the hold buffers and the antenna cells
are in it. The simulation holds ``scan_mode`` and ``scan_en`` at 1 and both
resets high, and drives both clock ports from one 40 ns scan clock, as in the
shift constraints. Every flop starts at a random value. Each scan input gets
a pseudo-random stream of its own (a 16-bit LFSR with a seed for each chain),
which changes on the falling edge, and each scan output is sampled on the
falling edge as well. A chain passes when its output equals its input stream
delayed by the chain's length, inverted if the chain has an odd number of
inverters, over 256 consecutive bits. A chain that is a flop short or long,
open, not shifting, or joined to another chain's stream fails. The report then
gives the delay at which the stream was seen, if it was seen at all.

The expected lengths are traced in the placed database, not taken from the
netlist under test. The trace walks back from each ``scan_out`` port through
buffers, inverters and delay cells to the driving scan flop, and from its SCD
pin on to the flop before it, until it reaches the chain's own ``scan_in``
port. It fails on any other cell in the path, on a chain that starts at
another port or is longer than the specification's limit, and on a scan flop
that is on no chain or on two.

Standard cells are modelled from the kit's slow Liberty file. The clock gate
``sg13g2_slgcp_1`` has no function there, so it is modelled in
``tests/sg13g2_slgcp_1.sv`` as a latch that is open while the clock is low and
passes ``GATE`` or ``SCE``. The SRAMs use the kit's functional models. They
are on no chain.

The make variables ``SCAN_SHIFT_STAGE`` (default ``final``) and
``SCAN_SHIFT_SEED`` (default 1) select the database and the random start
state. ``SCAN_NETLIST_EDIT`` names a script that edits a copy of the netlist
before it is simulated.

On the routed database of 452b17d all 16 chains pass: chains 0 to 13 hold
1,236 flops, chain 14 holds 1,234 and the fabric chain 15 holds 197, none
inverted. The table gives the first run, on a placed database.

.. list-table:: Placed database of 148a59f, seed 1
   :header-rows: 1
   :widths: 20 16 14 20 30

   * - Chains
     - Clock
     - Flops each
     - Stream seen after
     - Result
   * - 0 to 13
     - ``clk_pix``
     - 1,220
     - 1,220 cycles
     - pass
   * - 14
     - ``clk_pix``
     - 1,216
     - 1,216 cycles
     - pass
   * - 15
     - ``clk_fab``
     - 197
     - 197 cycles
     - pass

In that first run the 16 chains held all 18,493 flops. The routed databases
of 452b17d and 39ac42d hold 18,735, all on chains, and every chain passes on
both. On the routed database of 39ac42d the whole target took 17 s, with the
netlist, the chain trace and the build of the simulation.

``tests/cases/scan_skip_flop.tcl`` is the failing case. It connects the SCD
pin of the first scan flop that is fed straight from another flop to that
flop's own scan input, so that one flop drops out of its chain::

    make scan-shift SCAN_NETLIST_EDIT=tests/cases/scan_skip_flop.tcl

On the placed database the edit moved ``u_cand.beat_current[0]``, and the run
failed with::

    scan shift: chain 11 FAILS, expected after 1220 cycles, seen after 1219
    scan shift: 1 of 16 chains fail

Reset in four states
--------------------

The same testbench (``tests/reset_xcheck_tb.sv``) runs on the RTL and on the
routed netlist. The RTL runs with the kit's functional SRAM models and the
clock gate model above. Every register and every input starts unknown.
``clk_pix`` runs at 6.45 ns and ``clk_fab`` at 10 ns, with an offset between
them. ``scan_mode``
and ``scan_en`` are 0 and ``ahb_ready`` follows ``ahb_readyout``. Data inputs
stay unknown whenever their valid (or ``ahb_sel``) is low, so that a control
output that depends on them is caught.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Phase
     - Length
     - Inputs
   * - both resets
     - 8 ``clk_fab`` cycles
     - valids and ``ahb_sel`` low
   * - idle
     - 200 ``clk_pix`` cycles
     - as in reset
   * - traffic
     - 3,000 ``clk_pix`` cycles
     - pixel beats in three cycles of four, refill words in one of two,
       bus reads in one ``clk_fab`` cycle of two, an eighth of them of byte
       size and a quarter at a random address
   * - pixel reset alone
     - 8 ``clk_pix`` cycles, then 500
     - traffic goes on, and the pixel stream and both refill streams start
       again with ``sof``
   * - fabric reset alone
     - 8 ``clk_fab`` cycles, then 500 ``clk_pix`` cycles
     - the bus is idle during the reset, and pixel traffic goes on

``rst_fab_n`` is released on a rising edge of ``clk_fab``, and ``rst_pix_n``
at a time unrelated to either clock. The pixel outputs are sampled on every
falling edge of ``clk_pix``, and the bus outputs on every falling edge of
``clk_fab``, from the first rising edge after both resets are asserted to the
end of the run. The run takes 27.4 us of simulated time and under a second.

.. list-table:: Seed 1
   :header-rows: 1
   :widths: 50 50

   * - Count
     - Value
   * - pixel beats in
     - 3,066
   * - pixels out
     - 3,006
   * - refill words taken (previous, next)
     - 1,989 and 2,025
   * - bus transfers
     - 1,117
   * - cycles with ``ahb_readyout`` low
     - 318
   * - unknown control outputs
     - 0
   * - output pixels or OKAY read data with an unknown bit
     - 0

Seeds 2 and 3 pass as well. The last count is printed for information and
fails nothing.

``tests/cases/px_valid_without_reset.patch`` is the failing case. It removes
``px_valid`` from the reset branch of the output register in ``hr_out``::

    make xcheck XCHECK_PATCH=tests/cases/px_valid_without_reset.patch

The run failed with 15 unknown samples of ``px_valid``, all in the first
reset, the first at 51.6 ns.

Routed netlist
~~~~~~~~~~~~~~

In the RTL an ``if`` on an unknown condition takes its ``else`` branch, so an
unknown reset or enable can be hidden before it reaches a port. The netlist
run does not have that weakness. The netlist is written from the routed
database with ``flow/netlist.tcl``, as for the scan shift simulation, and the
cells are the kit's own Verilog models (``sg13g2_stdcell.v`` with its
primitives), simulated without their timing blocks. Their flip-flop
primitives give an unknown output when the reset, the clock or the data is
unknown. The models written from the Liberty file for the scan shift
simulation were not used, because their flip-flop takes the ``else`` branch on
an unknown reset, as the RTL does. The clock gate is the kit's model.

On the routed netlist of 39ac42d (the RTL of 452b17d, before the change to
the crossing's arming rule) the run gives the same counts as the RTL at seeds
1, 2 and 3, and no control output is unknown. The netlist has 88,652 cells
besides the fill cells, and 18,735 flops. The run takes about 8 s, of which writing the netlist
takes 3 s.

After both resets and the 200 idle cycles, 17,201 of the 18,735 flops still
hold an unknown value. This was counted once from a value dump of the netlist
at the end of the idle phase, which the make target does not write. They
fall into three groups:

- data and pipeline registers without a reset, which load only with a valid
  word (run buffers 9,728, SRAM read registers 1,280, write-buffer data and
  addresses 1,440, match and median stages, fetch addresses, the vector
  registers of the candidate unit and the configuration hold register,
  which the specification gives no reset);
- registers with a reset that load a data input in every cycle whatever its
  valid, which the testbench keeps unknown (the beat flags ``sof``, ``eol``,
  ``occ`` and ``side`` of the candidate unit, the ``sof`` flag at the head of
  each refill buffer, and the 40 lane selects of the fetch, which follow an
  unknown bank number);
- the SRAM contents, which are not flops and are unknown until written.

None of them reaches a control output, and all the outputs read known values
after the idle phase (``px_data`` and ``ahb_rdata`` read 0). Only
``scan_out[13:0]`` reads unknown, because scan is off and each of those
outputs follows the last flop of its chain, which holds data.

``tests/cases/xcheck_floating_reset.tcl`` is the failing case. It leaves the
reset pins of both flops of the pixel reset synchronizer unconnected, so that
they float::

    make xcheck-netlist XCHECK_NETLIST_EDIT=tests/cases/xcheck_floating_reset.tcl

On the routed netlist of 39ac42d the run failed with 11,538 unknown samples
of the pixel-side outputs, the first at 51.6 ns, and no pixel came out.

Configuration crossing
----------------------

A zero-delay simulation resolves every synchronizer the same way, so the
top-level testbench never sees two synchronizers disagree about one clock
edge. The crossing bench (``tests/crossing_tb.sv``) runs ``hr_regs``,
``hr_cfg_sync`` and ``rst_sync`` with a synchronizer model
(``tests/cdc_sync_random.sv``) that passes the old or the new value at random
when its input changed less than 1 ns before the edge. The window is far
wider than a real flop's, so that rare orders show up within a short run.

The clocks run at 6.45 ns and 10 ns with an offset of 1.7 ns. Every trial
writes a new PHASE, then gives two pixel resets of 6.45 to 40 ns with one
COMMIT. In even trials the COMMIT falls at a random time within 160 ns and the
resets are up to 90 ns apart. In odd trials the COMMIT is written as soon as
PIX_IN_RESET falls after the first reset, and the second reset follows within
120 ns. The pixel side sees a ``sof`` in every cycle, in half of them or in
about one of seven, in turn. After 1.5 us the bench compares CANCELLED and BUSY with the
snapshot that the pixel side holds.

.. list-table:: Seed 1, 40,000 trials
   :header-rows: 1
   :widths: 40 30 30

   * - Count
     - Present RTL
     - Failing case
   * - COMMITs accepted
     - 27,678
     - 27,678
   * - reported CANCELLED
     - 12,804
     - 12,831
   * - in use after the resets
     - 3,788
     - 3,806
   * - trials that fail
     - 0
     - 18

``tests/cases/arm_on_the_reset_edge.patch`` is the failing case. It restores
the earlier arming rule, under which the pixel side armed at the edge at
which it saw both the fabric's view of its reset and the request low::

    make sim-crossing CROSSING_PATCH=tests/cases/arm_on_the_reset_edge.patch

Each of its 18 failing trials is a COMMIT that was reported CANCELLED while
the pixel side used it. With the synchronizer of the RTL in place of the model,
the failing case passes, as the top-level testbench does. Seeds 2 and 3 pass
on the present RTL and fail on the failing case.

``tests/cases/arm_without_request_low.patch`` is the mutant that survives
sign-off's mutant check (see Coverage and mutants). With the specified
clocks the bench passes on it, and with a 20 ns fabric clock it fails 5,323 of
40,000 trials while the present RTL passes::

    make sim-crossing CROSSING_FAB_PERIOD_NS=20 CROSSING_PATCH=tests/cases/arm_without_request_low.patch

The bench checks the finding and the absence of a lost or stuck COMMIT. It
does not check the timing of each row of the table in :doc:`interface`,
section Pixel resets and COMMIT. The top-level testbench checks the rows that
a zero-delay simulation reaches (Testbench, Overlapping pixel resets).

Clock trees
-----------

``scripts/check_clock_tree.tcl`` holds the built trees to the limits of
:doc:`plan_timing`, section Clock tree limits. It reads the DEF of a stage
with the kit's slow views and the functional constraints, with the clocks
propagated. On the ECO and final stages the wires come from the stage's
extracted SPEF, and the check fails if any driver is left without
parasitics. On an earlier stage they are estimated from placement, as in the
clock tree stage. Arrivals are
read at every register clock pin rather than taken from a skew report, which
can count far more than the spread of the registers themselves. The read
registers of each SRAM are traced from its data outputs. The check prints one
line for the skew of each clock and one for the advance of each SRAM. It
fails when a figure misses its limit, and also when a file can't be read or
no clock, SRAM, register arrival or read register is found.

``make clock-tree-check`` runs it on the stage that CI judges
(``CLOCK_TREE_STAGE``, by default ``final``). ``CLOCK_TREE_EDIT`` names a
script that edits a copy of the stage's DEF first, and that copy is timed
with estimated wires.

.. list-table:: Reference build of 39ac42d, slow corner
   :header-rows: 1
   :widths: 34 14 26 26

   * - Figure
     - Limit (ns)
     - Clock tree stage, estimated wires (ns)
     - Routed, extracted (ns)
   * - ``clk_pix`` skew, 18,538 registers
     - 0.25
     - 0.164
     - 0.220
   * - ``clk_fab`` skew, 197 registers
     - 0.25
     - 0.018
     - 0.016
   * - ``clk_pix`` mean arrival
     -
     - 1.453
     - 1.666
   * - ``clk_fab`` mean arrival
     -
     - 0.613
     - 0.713
   * - least SRAM advance (``u_linebuf_next.u_bank_0``)
     - 0.30
     - 0.505
     - 0.516
   * - most SRAM advance
     - 3.00
     - 0.869 (``u_linebuf_next.u_bank_8``)
     - 1.020 (``u_linebuf_prev.u_bank_8``)

Every one of the 22 SRAMs passes on both stages, each against 64 read
registers (32 for the vector rows). The check takes about 1.3 minutes on the
clock tree stage and 2.3 minutes on the routed one, with two threads. The
routed skew of ``clk_pix`` uses 88% of its limit.

``tests/cases/clock_tree_sram_chain.tcl`` is the failing case. It moves the
clock pin of the first line bank by name off its branch onto a chain of 16
``sg13g2_buf_1`` placed at the pin::

    make clock-tree-check CLOCK_TREE_STAGE=cts CLOCK_TREE_EDIT=tests/cases/clock_tree_sram_chain.tcl

On the clock tree stage of the reference build only that bank failed::

    FAIL  advance          u_linebuf_next.u_bank_0.u_macro: clock at 2.229 ns, 64 read registers at 1.330 to 1.453 ns, advance -0.899 to -0.776 ns (limits 0.30 to 3.00)
    clock tree: 2 clocks, 22 SRAMs, 1 failing

The routed stage edited in the same way and read with its own SPEF fails
before any figure, with a line that names the SPEF file and ends in "leaves
16 drivers without parasitics", because the added nets are not in it.

On the base built from 3774d64, whose clock ECO stage delays the early
leaves after routing, the routed stage reads 0.217 ns of ``clk_pix`` skew and
a least SRAM advance of 0.325 ns (``u_linebuf_prev.u_bank_0``), and the check
passes. On the final revision built from a4c821c, whose clock ECO stage
also makes drivers smaller in full rows, the final stage reads 0.224 ns of
``clk_pix`` skew with every SRAM's advance within its limits, and the check
passes (run record "Clock ECO on the final revision's full rows"). CI reads
the final revision's ECO stage with that stage's own extraction. The clock ECO stage measures with the same definitions but its own
code, so that the check does not share its reading.

The check measures the slow corner only. The fast corner's advance, on which
the hold of the read registers rests, is not measured, and the upper limit
relies on it staying under half of the slow corner's.

Final revision
--------------

The final revision's changes to the reference model and the testbench are
kept in ``eco/tests.patch``, which ``make eco-src`` applies after
``eco/rtl.patch`` to a copy of the frozen sources. The base's model and
testbench are unchanged.

The model computes the chroma term and the score as the interface
specification gives them (Final revision, Score) and keeps ``cterm`` and
``score`` of every candidate in its trace, which the testbench prints with a
failing pixel. Its own test adds these cases:

- the specification's examples: ``csad`` 300 at CSCALE 5 gives a chroma term
  of 93 and a weight of 5 where the base gives 7, and ``csad`` 1 at CSCALE 15
  adds nothing;
- the largest values, a chroma term of 1,195 and a score of 2,470, whose
  weight at BASE 15 and SHIFT 8 is 6 (a score held at 2,047 would give 8);
- the chroma sums of the specification's example table, PHASE 128 and vector
  (+2, 0) at columns 100 and 101, for the previous and the next run;
- a run in which luma alone leaves the six still candidates ahead, and the
  chroma term hands the pixel to candidates 1 and 5 at CSCALE 8 and 15 but
  not at 1.

A chroma term that rounds instead of truncating fails three of these cases,
and a chroma sample taken from the fetched pixel's own column instead of its
pair fails nine.

Testbench
~~~~~~~~~

In every run the patched testbench requires ID 0x4842_0101, compares the
latency with the specification's 32 cycles instead of the RTL package's
constant, and scores with CSCALE 7 unless the run sets another value
(``candidates`` uses 15 and 2, ``settings`` moves between 7 and 12). The run
``registers`` reads CSCALE as 0 after reset, and ``fabreset`` reads it as 0
after the fabric reset.

The new run ``chroma`` uses pictures in which every line is one uniform
pixel, and the next frame is the previous one moved down by two lines. The
vector (0, 8) follows that motion exactly, while (0, 0) compares rows two
lines apart and has the larger sums. Under the reset WEIGHT, the steps
between rows make the moving candidates win from a different CSCALE on each
line, separately for Cb (even columns) and Cr (odd columns), and every value
from 1 to 15 is such a threshold on some line. On lines 7 and 14 at CSCALE
11 and on line 9 at CSCALE 5 only the truncation of the chroma term keeps the
still candidates ahead.

.. list-table:: Frames of the run ``chroma``
   :header-rows: 1
   :widths: 8 10 40 42

   * - Frame
     - CSCALE
     - Set by
     - Checked, beyond every pixel against the model
   * - 0
     - 0
     - a COMMIT of HEIGHT alone after reset, so CSCALE keeps its reset value
     - pixels differ from CSCALE 1, 2, 4 and 8, and the last pixel from
       CSCALE 15
   * - 1
     - 15
     - a COMMIT at line 15 of frame 0, with no gap before frame 1, and a write
       of 9 without a COMMIT at line 8
     - pixels differ from CSCALE 0 and 9. Its first lines pass through, since
       the refill cannot run ahead without blanking
   * - 2
     - 5
     - a COMMIT at line 15 of frame 1, with blanking before frame 2
     - the first pixel differs from CSCALE 15
   * - 3
     - 0
     - a fabric reset with 5 staged, then a COMMIT of HEIGHT alone
     - CSCALE reads 0, and pixels differ from CSCALE 5
   * - 4
     - 11
     - a COMMIT in the blanking
     - lines 7 and 14, which depend on the truncation
   * - 5
     - 0
     - a pixel reset after frame 4, with no COMMIT, so HEIGHT is 1,080 and
       lines 0 to 11 are processed
     - pixels differ from CSCALE 1, 2, 4, 8 and 11

"Differ" is judged by the model on two columns in every 16 and on the
frame's first and last pixels. A run whose frames cannot tell the values
apart fails with a line that starts with "bench:", so the test cannot pass
on pictures that no longer show what it claims. In frame 1, at CSCALE 15,
1,789 sampled pixels differ from what luma alone gives. Frame 0's last
pixels are still in the match stages when frame 1's start of frame brings
the new scale, which catches a scale loaded early, and frame 2's first pixel
catches one loaded late.

The failing cases are patches of the final revision's copy of
``hr_match.sv``, run after ``make eco-src``.
``tests/cases/cscale_late_load.patch`` loads the scale a cycle late, as the
start-of-frame pixel leaves the first match stage instead of as it enters
it::

    make sim-run RUN=chroma SIM_DIR=build/sim_final \
        RTL_FILES="build/bulbul_hr_final/src/rtl/hr_pkg.sv $(ls build/bulbul_hr_final/src/rtl/*.sv | grep -v hr_pkg)" \
        SIM_BENCH="build/bulbul_hr_final/src/model/hr_model_pkg.sv build/bulbul_hr_final/src/tb/bulbul_hr_tb.sv" \
        SIM_PATCH=tests/cases/cscale_late_load.patch

It failed with::

    ERROR 242926.4 ns: frame 2 line 0 column 0: got y 0 c 128, expected y 60 c 28 (pass-through y 186 c 134, residency RESIDENT, phase 128)
    ERROR 498056.1 ns: frame 4 line 0 column 0: got y 60 c 28, expected y 0 c 128 (pass-through y 161 c 192, residency RESIDENT, phase 128)

``tests/cases/cscale_without_own_register.patch`` scores with the frame
settings' scale directly, which changes as the start of frame enters the
match unit while the frame's last pixel is still in the first match stage,
and failed with::

    ERROR 122666.1 ns: frame 0 line 15 column 1023: got y 255 c 58, expected y 245 c 154 (pass-through y 245 c 154, residency RESIDENT, phase 128)

Four more edits were run by hand on a copy and not kept. A chroma term
rounded instead of truncated fails at frame 2 line 9, and also in the runs
``candidates``, ``phases`` and ``workload``. A reset value of 1 fails at
the read after reset and at frame 0 line 2. A staging CSCALE kept
over the fabric reset fails at the read and in frame 3, and a snapshot CSCALE
kept over the pixel reset fails in frame 5. The testbench also fails on the
base RTL, at the ID and at the first processed line of frame 1.

Results
~~~~~~~

Sign-off's design, bench and coverage checks were run on the patched
sources of 1138ee2 through a configuration that names them, since the final
revision's own configuration is not written yet. All eleven runs pass, with
``FIGURE latency_cycles 32`` in every run and ``FIGURE pixels_per_cycle
1.000`` in ``workload``. Sign-off gives 36.4 s of simulation for the eleven
runs, under the 40 s that it asks for.

.. list-table:: Final revision, sources of 1138ee2
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Measured
     - Sign-off's bar
   * - lines
     - 834 of 834 (100%)
     - 90%
   * - branches
     - 292 of 293 (99.7%)
     - 90%
   * - mutants caught, all modules
     - 27 of 30 (90%)
     - 85% (26 of 30)
   * - mutants caught, control logic
     - 17 of 20 (85%)
     - 70%

The branch not taken is the bypass of the reset synchronizer in shift mode,
as in the base. The mutant check ran on the same sources and took 29
minutes on two cores. Four of its draws fall in the chroma term or the scale
register (a bit of the match unit's scale register, a bit of the chroma sum,
the staging register's write enable and the load at the start of frame), and
all four are caught. The six survivors are all in the base's logic, and
each is one of those in the base's table above (the run-buffer clock gate,
the vector-row read enable, the scaled vertical offset, the write-buffer line
tag, the fetches kept on and the candidate unit's frame-start flag).

The patch of 6bad106 moved the chroma term within the match stages (plan,
section Revisions) without changing what the ports see. On its sources
sign-off's design and bench checks pass with all eleven runs and 32 cycles
of latency in each, coverage is 840 of 840 lines and 292 of 293 branches,
and the mutant check caught 27 of 30 (90%) and 17 of 20 of the control
logic (85%) in 24 minutes on four cores. Four of its draws fall in the
chroma logic or the scale register (a bit of the match unit's CSCALE, a bit
of the chroma sum, the staging register's write enable and the load of
CSCALE at the start of frame), and all four are caught. The six survivors
are the same six as above.

Frozen floorplan and grid
-------------------------

The final revision is laid out on the base's floorplan and power grid
(:doc:`plan`, section Revisions). Sign-off's ``[frozen]`` check in
``signoff/bulbul_hr_final.toml`` compares its layout with the base's power
grid stage for the outline, the pins and their order, the ports and every
shape on TopMetal1 and TopVia1. Metal1 to Metal5 also carry signal wires and
vias, which that check cannot tell from the grid's.

``scripts/compare_frozen.tcl`` covers the rest. It reads the base's final DEF
and the final revision's DEF into two databases, and compares every SRAM's
master, place and orientation, and every wire and via of the supply nets by
net, layer, shape and box, with the definitions of the vias that the grid
uses. It prints the base's counts of grid shapes by layer and up to 20
differences. It fails on any difference, on a file that cannot be read, and
when the base has no SRAM or no grid. ``make compare-frozen`` runs it on the
final revision's stage that CI judges (``FROZEN_STAGE``, by default ``eco``),
and ``FROZEN_EDIT`` names a script that edits a copy of that stage's DEF
first. The failing cases are ``tests/cases/frozen_sram_shifted.tcl``, which
moves one line bank by one site and mirrors another, and
``tests/cases/frozen_strap_narrowed.tcl``, which narrows one Metal5 strap by
0.2 um. Both fail with one line for each change (run record "Final revision
on the base's floorplan").

The rows, tracks and placement blockages are read from the base's floorplan
DEF and are not compared afterwards.

Capture mend
------------

The run ``capture`` comes with the capture mend in ``eco/capture/``, so the
base ECO, the final revision and the metal revision run it, and the frozen
base does not. From 32 cycles after the pixel stream has finished a frame
until the next ``sof``, or until a stream is ahead with lines 0 to 5 taken, a
presented refill word may wait at most four cycles. The run also fails if
fewer than six lines of words were taken after the run-on frame, so that the
check cannot pass unreached. With the mend no word waited at all.

``make capture-unmended`` runs it on the frozen RTL, where it fails with 13
errors: refill words waited up to 1,001 cycles after the run-on line, and
pixels of columns 1,018 to 1,023 before each dropped beat came out as neither
the processed nor the input pixel. The dropped-beat case shows only where a
stale fetch changes the weighted median's winner. With the default seed all
four of its frames fail without the mend, with seeds 2 to 6 none to two of
them do, and seed 5 misses the case. The run-on case failed with every seed
tried.

The base ECO's stage compares every component of the patched DEF but the
cells that the change list adds or removes with the base's, and fails on
``tests/cases/base_eco_register_moved.sed``, which moves the candidate
register by one site. The stage stops on
``tests/cases/capture_gate_on_register.txt``, a change list that places the
gate on the register instead of on fill cells.

Metal revision
--------------

The metal revision's model and testbench come from ``eco/metal/tests.patch``,
applied after the final revision's. The model processes a frame only with
ENABLE at 1 and PHASE other than 0, and expects ID bits 7:0 to read 0x02 in
every run. The run ``phasezero`` sends ten frames of 16 lines with every
pixel flagged as occluded: PHASE 64, 0 and 32 back to back with each COMMIT
at line 10 of the frame before, so that the 31 pixels in flight at each
``sof`` keep their own frame's setting; PHASE 0, 8 and 0 with COMMITs 1, 3
and 5 columns before the ``sof``, where every pixel of a frame must follow
one setting; PHASE 16, 0 and 2 after blanking, whose first pixels must show
the new setting; and ENABLE 0 with PHASE 160. It checks that the planned
frames are resident and that processing would have changed their pixels, and
fails with a line beginning ``bench:`` if they are not. The same run then
sends the four frames of the run ``phases`` after blanking, with its frame
numbers counted from there, and expects the PHASE 0 frame among them to pass
through. ``phases`` is not run on its own in this revision, so that the
revision has twelve runs, the most that sign-off allows. All twelve check the
latency of 32 cycles.

With ``tests/cases/metal_phase_ignored.patch``, which takes the PHASE
condition out of the metal RTL, ``phasezero`` fails. No mutant
of sign-off's mutants check fell in the new gate, so the mutant figures do
not cover it. At the three COMMITs near a ``sof`` the design took the new
setting; a COMMIT taken one frame later was not seen.

The ECO stage's splice compares every line of the patched DEF outside the
changed nets with release 1.2's final DEF, and fails on
``tests/cases/metal_other_net_moved.sed``, which moves one wire of a net
outside the change list (run record "Release 1.3: the metal revision").

Known weaknesses
----------------

- ``rst_pix_n`` must stay low for at least one ``clk_pix`` cycle. A shorter
  pulse can reach the pixel side before the fabric's view of an earlier reset
  has left its synchronizers. The testbenches use pulses of one or more
  ``clk_pix`` cycles.
- A fabric reset must last at least four ``clk_fab`` cycles, since the pixel
  side sees it only through a synchronized copy and the acknowledges that it
  returns must be 0 again before the release. The run ``fabreset`` resets
  the fabric once for five ``clk_fab`` cycles and once for three, below the
  minimum. The short reset falls while a request is raised and not yet
  acknowledged, so it does not meet an acknowledge of 1, the case that a
  three-cycle reset gets wrong.
- The refill unit's bench holds the acceptance to a window of two cycles
  after the rule allows a word, not to an exact cycle, and does not measure
  the refill rate, which only the top-level run ``workload`` shows.
- The base's testbench takes the expected latency from the RTL package's
  ``LATENCY``, so a change of that constant together with the pipeline would
  move its check as well. The final revision's testbench compares with the
  specified 32 cycles.
- No single frame boundary of the run ``chroma`` shows both of its sides,
  because without blanking the refill cannot make the new frame's first lines
  resident. A scale loaded early is seen on the last pixels of frame 0, which
  frame 1 follows with no gap, and one loaded late on the first pixel of frame
  2, which follows blanking.
- The metal revision's run ``phasezero`` needs the start of a simulation.
  Its COMMITs near a ``sof`` are placed by pixel column, and after the four
  frames of ``phases`` the clocks' phase put one of them a frame later, which
  the run's later COMMITs do not allow for. At a HEIGHT of 10 its checks that
  the first and last pixels of a frame would change with the rule turned
  failed on the random pictures. Its frames therefore come first and at
  HEIGHT 16, and ``phases`` follows them.

Not covered
-----------

The scan simulation checks shift only. Capture, timing and fault coverage are
not simulated. It runs on the routed netlist, with the clock tree and the
hold buffers, but the cells have no delays. The SRAMs and their BIST ports
are not tested.

The equivalence proof covers the functional mode only, with ``scan_en`` held
at 0, and does not look for glitches on clocks and resets.

The testbench has been run on netlists only by sign-off's gatesim check in
the whole sign-off run, outside CI. In the whole runs from a clean clone of
1aa23a4 it passed with 20 of 20 items on the base and 22 of 22 on the final
revision (run record "Sign-off from clean checkouts"). By sign-off's own
description it runs every testbench run on the synthesized and on the final
netlist in Verilator, with the cells' Liberty functions and no delays, from
three random starts and from all ones. The project's own make targets run
the testbench on the RTL only.

The reset simulation checks only that the control outputs are known, not
their values, which the top-level testbench checks. Unknown data outputs,
``px_sof`` and ``px_eol`` are counted but fail nothing. The netlist runs
without delays, so it shows no glitch on a reset or clock. The traffic covers
about three lines of one frame.
