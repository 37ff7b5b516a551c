Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it, recomputed its budgets and reported only the faults that they
could show with a failing case. Rows 1 to 9 come from that review, rows 10
to 15 from a second review of the corrected plan, rows 16 to 25 from a
review of the routed design, and rows 26 to 29 from a review of the plan for
the metal-only ECO, which numbered them 10 to 13. The plan was fixed for each
of them. A row whose test or run does not pass yet is marked as still open.

The reviewers recomputed and found sound the SRAM areas, the read-path margin
with the bank register next to the pins, the bank interleave and slot reuse,
the refill bandwidth with the write buffer, the latency table, the run-buffer
turnover, the vector-row access rate, the SRAM input hold, the port budgets of
the registered ports and the scan chain capacity. These figures are derived in
:doc:`plan`.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 33 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Phase 0.5, vector (+2, 0), even output column 100. Both runs start at
       odd columns (99 and 101), whose chroma byte is Cr, so Cr was sent
       where Cb belongs. Every odd offset swapped Cb and Cr, and the final
       revision's chroma sum compared Cb with Cr.
     - high
     - The output column's parity selects Cb or Cr from the fetched pixel's
       own pair. The chroma sum compares like samples, and each candidate's
       chroma travels with its luma through the sort.
     - bench run ``phases``
   * - 2
     - Line 0 with a vertical offset of −1 read the slot holding line 1,079
       of the old frame. Column 991 with an offset of +32 needed columns
       1,024 and 1,025, which map to word 0 of another slot. Lines 0 to 3
       and 1,076 to 1,079 could never become resident.
     - high
     - Lines are clamped to the frame and columns to 0 to 1,023, repeating
       the edge pixel. Residency counts only lines inside the frame. A
       neighbour outside the slice is replaced by the block itself.
     - bench run ``edges``
   * - 3
     - With ``N_CAND`` from 4 to 6 the list kept the block, its neighbours
       and the blocks above, so the previous field's vector, usually the
       background, was never a candidate.
     - medium
     - The list is block, previous-field block, left, right, above,
       previous-field above, above-left and above-right, cut from the end.
       Eight fetch slots are kept at any ``N_CAND``.
     - bench run ``candidates`` and the bench built with ``N_CAND`` = 4
       (``make sim-ncand4``) at the same latency
   * - 4
     - A COMMIT is pending and ``rst_pix_n`` is pulsed. The fabric toggle
       kept its value while the pixel side's record was reset, so the
       cancelled settings were applied or the next COMMIT was lost. A
       fabric reset alone did the same from the other side.
     - high
     - A four-phase handshake on levels. Each side's flops are reset by both
       domains' resets, the other one through a synchronizer. The hold
       register is frozen while a request is outstanding, a second COMMIT is
       refused, and a cancelled request sets CANCELLED.
     - bench runs ``pixreset`` and ``fabreset``
   * - 5
     - ``rst_fab_n`` rises and the master starts a write at once. A two-flop
       reset synchronizer kept the slave in reset through the data phase, so
       the write ended with OKAY and was lost.
     - high
     - ``rst_fab_n`` is released synchronously to ``clk_fab`` by the system,
       and the AHB front end uses it directly with recovery and removal
       timed.
     - bench run ``fabreset``, and sign-off's recovery and removal checks on
       the routed design (run record "First whole sign-off run")
   * - 6
     - A dropped beat carrying end-of-line left the line count one behind for
       the rest of the frame. A pixel reset in mid-refill restarted the word
       count, so later refill words went to the wrong columns with no error.
     - medium
     - Flags are taken from every ``mv`` beat and a line ends at its
       end-of-line flag. Each refill stream counts words and lines and checks
       them at its start of frame. After a reset or a framing error, pixels
       pass through and refill words are discarded until the next start of
       frame.
     - bench runs ``framing`` and ``pixreset``
   * - 7
     - A 50 um channel between two banks has about 238 east-west tracks on
       Metal3 and Metal5. With the lane selection at the banks it had to
       carry 350 wires, and 365 in the middle of a row of three. Wires
       cannot join a channel from above, because Metal5 over a macro cannot
       change row.
     - high
     - A channel serves one bank on each side and carries only the
       registered read words, the refill word, addresses and strobes. Lane
       selection is done in the open band. South-leg channels open into
       north-south gaps. The first placements measured 280 wires a channel,
       so channels were widened to 98 um. The first global route still
       overflowed, two thirds of it in the channels. Banks p and p + 5 of a
       frame now share a channel and their read words are merged after the
       bank registers, since a fetch never reads both. Held in the channel,
       the merge gates cut the overflow by less than 2% and cost 1.2 ns of
       placed timing, so they are placed freely.
     - global and detailed route in the run records: with the channel
       regions dropped after placement and wider west channels the route has
       no violation (run record "First clean route: tie cells back in the
       channels")
   * - 8
     - At the low cell estimate, 63% asked for ``H`` of about 1.96 mm while
       the planned stack of pairs alone was about 2.01 mm tall. A die of 4.5
       to 5.5 mm2 with 1.3 to 1.8 mm2 of cells gave about 51%.
     - high
     - The outline is the larger of the one that 63% gives for the final
       revision and the one that the SRAM arrangement needs, both computed
       from the netlist, within 7 mm2. A shortfall against 63% is reported
       with its cause.
     - utilization in the floorplan and scan check on the placed design:
       54.4% for the base, short of 63% because the channels and gaps that
       routing needs set the outline; the final revision is not placed yet,
       so its figure is still open
   * - 9
     - A refusal decided from ``ahb_wdata`` in the data phase had
       10.0 − 0.3 − 5.0 − 5.0 = −0.3 ns before any logic.
     - medium
     - COMMIT has an address of its own, and the refusal is decided in the
       address phase from the address, BUSY and the synchronized
       PIX_IN_RESET.
     - bench run ``registers`` (ERROR in two cycles), and the timing of
       ``ahb_resp`` in sign-off's slack check (run record "First whole
       sign-off run")
   * - 10
     - A refill stream starts one frame early or late and stays out of step
       with the pixel stream. Every frame is then processed against lines of
       the wrong frame, and no error is shown.
     - high
     - Each stream is matched, ahead or behind relative to the pixel
       stream's frame (:doc:`interface`, section Frame alignment), and a
       line is resident only while both streams are matched.
     - bench run ``align``
   * - 11
     - Frames follow without blanking and a COMMIT is taken at the boundary.
       The new phase and weights reach the last pixels of the previous
       frame, which are still in the pipeline.
     - medium
     - The settings are taken when the frame's start-of-frame beat is
       registered and travel with each pixel to the stages that use them, so
       each pixel uses the settings of its own frame, also when a framing
       error and a new start of frame follow within a few cycles.
     - bench run ``settings``
   * - 12
     - A fabric reset arrives while the pixel side copies the snapshot. The
       hold register is cleared during the copy, and the frame starts with a
       mix of old and reset values.
     - high
     - The hold register has no reset and changes only at an accepted
       COMMIT. The counter-return register is built the same way.
     - bench run ``fabreset``
   * - 13
     - One PIX_RESET bit both reported a past pixel reset and refused
       COMMIT. As a sticky bit it refused every COMMIT after a reset until
       software cleared it, and as a live bit it missed a reset that was
       already over.
     - medium
     - A COMMIT is refused from the live PIX_IN_RESET, and a separate sticky
       PIX_RESET reports the reset. The snapshot returns to its reset values
       at a pixel reset.
     - bench runs ``pixreset`` and ``registers``
   * - 14
     - HEIGHT is set below 1,080. Line reads were clamped to line 1,079, past
       the frame's last line, and residency was counted against 1,080, so
       the last lines read stale data or never became resident.
     - medium
     - Line reads are clamped to HEIGHT − 1, and residency is counted against
       HEIGHT.
     - bench run ``edges``
   * - 15
     - A short line was legal. When the next line followed at once, the last
       block's fetch slots collided with the first fetches of the next line.
     - high
     - Every line other than exactly 1,024 pixels is a framing error, and its
       incomplete block passes through.
     - bench run ``framing``
   * - 16
     - The clock tree stage printed the arrivals of registers and SRAMs with
       no limit, so a tree that lost the SRAM advance counted in the read
       path, or spread its registers past the tree's bound, failed no check.
     - medium
     - The clock tree check holds the register skew of each clock to
       0.25 ns and the advance of each SRAM on each of its read registers to
       0.30 to 3.00 ns at the slow corner (:doc:`plan_timing`, section Clock
       tree limits).
     - ``make clock-tree-check`` on the routed design, and its failing case
       (:doc:`verification`, section Clock trees). A clock ECO stage on the
       routed design delays the leaves that arrive early on extracted wires:
       the base then reads 0.217 ns of skew and at least 0.325 ns of advance,
       and passes (run record "Clock ECO on the routed design"). In the final
       revision's full rows the stage makes a leaf's driver a smaller buffer
       in place where no row near it has room for a new cell; its routed
       tree then reads 0.224 ns of skew and passes (run record "Clock ECO on
       the final revision's full rows")
   * - 17
     - Two pixel resets a few ``clk_fab`` cycles apart, with COMMIT written
       as soon as PIX_IN_RESET falls after the first. The request rises at
       the edge that registers the second reset. The synchronizers of the
       request and of the fabric's view of the reset resolve one ``clk_pix``
       edge in opposite ways, the pixel side arms, and takes at its next
       ``sof`` a COMMIT that STATUS reports as CANCELLED.
     - medium
     - The pixel side arms only on a request seen low at a later edge than
       the fabric's view of its reset (one register). The outcome of
       overlapping resets is specified in :doc:`interface`, section Pixel
       resets and COMMIT.
     - ``make sim-crossing`` (:doc:`verification`, section Configuration
       crossing), and bench run ``pixreset`` for the table's rows that a
       zero-delay simulation reaches (:doc:`verification`, section
       Overlapping pixel resets)
   * - 18
     - A reset pin left floating in the netlist, or a register whose reset
       is lost in the layout, passed the four-state reset simulation. It ran
       on the RTL only, where an ``if`` on an unknown reset takes its
       ``else`` branch and the unknown never reaches a port.
     - medium
     - The same simulation runs on the routed netlist with the kit's cell
       models, whose flip-flops keep an unknown reset unknown. What stays
       unknown after reset is listed in :doc:`verification`.
     - ``make xcheck-netlist`` and its failing case (:doc:`verification`,
       section Routed netlist)
   * - 19
     - The refill unit's cycle-exact testbench was said to be kept outside
       the repository and was last moved to the refill timing once, by
       hand. A change to the refill timing could not be checked from the
       repository.
     - medium
     - The refill unit has its own testbench in ``tb/``, written from the
       interface specification and the plan, with the acceptance held to
       the plan's two-cycle window.
     - ``make sim-refill`` and its failing case (:doc:`verification`,
       section Refill unit)
   * - 20
     - The verification notes said that the equivalence proof had not been
       run on a routed netlist, that the testbench had not been run on a
       netlist and that the scan shift simulation ran before the clock tree.
       CI ran the proof and the scan shift simulation on the final stage,
       and sign-off's gatesim check had run the testbench on both netlists.
     - low
     - The notes say what CI and the whole sign-off run do, and name the
       netlists and commits that each result comes from.
     - :doc:`verification`, sections Scan shift and Not covered
   * - 21
     - The outline was set by an SRAM arrangement with every gap sized for
       two whole channels and a refill stream at a flat 60% use. That gave a
       die of 7.20 mm2, left the base at 54.4% and the final revision at
       about 59%, and did not follow the wires that the gaps carried.
     - high
     - The specification's limits hold the die at 6,965,000 um2. The gaps
       share the south leg's width in proportion to the wires counted across
       them on a routed design, and the east gap counts the core margin
       (:doc:`plan`, section SRAM arrangement). The floorplan check holds
       each revision to its utilization within 2 points.
     - sign-off's goal ``die_area_um2`` and ``make floorplan-check`` (run
       record "Frozen outline: gaps from the wire counts")
   * - 22
     - The floorplan step derived the outline from the netlist that it
       read, so the final revision's larger netlist would have had another
       outline than the base's.
     - high
     - The outline is a setting. The floorplan step fails if the
       arrangement does not fit it, and prints the height that the netlist
       would ask for. The final revision reads the base's floorplan.
     - ``make compare-frozen`` and sign-off's ``frozen`` check of the final
       revision (:doc:`verification`, section Final revision)
   * - 23
     - The route stage's capacitance scale of 1.79 rested on one extraction
       on the old outline.
     - low
     - Measured again on the frozen outline against the flow's and
       sign-off's extractions: 1.88 (flow), 2.06 (slow), 1.84 (typical) and
       1.62 (fast). The scale is kept, with the reasons given in the record.
     - ``scripts/wire_capacitance.py`` (run record "Wire capacitance on the
       frozen outline")
   * - 24
     - The README's picture of the routed design was mostly one colour and
       hid the SRAM pairs, channels and gaps.
     - low
     - The README shows the placed design, with the SRAMs, channels, gaps
       and soft blockages legible, and the routed picture stays in the run
       records.
     - ``make image`` and ``make route-image``
   * - 25
     - The README said that the kit's extra DRC rules and metal density were
       left to a release run, but sign-off's release run leaves out the
       extra rules for a design of more than 10,000 cells and checks no
       density, and the flow's GDS has no metal fill.
     - medium
     - The whole sign-off run of both revisions takes the extra rules, and
       they pass. Density stays unchecked, and the README says why: with the
       fill step on a copy of the GDS, TopMetal2 (the chip's layer), the
       windows across the notch's edges and Metal2 and Metal3 stay under the
       kit's limits in the block alone.
     - run records "The kit's extra DRC rules" and "Fill for the kit's
       density rules"
   * - 26
     - A metal patch would also reach the final revision. Its sources applied
       every ``eco/*.patch``, so a metal patch there would either stop the
       final revision's build or rebuild release 1.2 with the metal change,
       which its own proofs would then accept.
     - high
     - The final revision names its two patches in ``eco/eco.mk``. The metal
       patches live in ``eco/metal/`` and apply to a copy of the final
       revision's patched sources in the metal revision's build folder.
     - the final revision's DEFs and netlist rebuilt byte for byte after the
       metal patches were committed (run record "Release 1.3: the metal
       revision"); CI builds both
   * - 27
     - An incremental route of the changed nets moves neighbouring wires and
       clock trunks, and a ``[frozen]`` table that keeps only TopMetal1
       would not notice.
     - high
     - The ECO stage routes the changed nets in a session of their own with
       every other net held as special wiring and splices their wiring into
       the patched DEF, which is compared line by line with the start.
       ``[frozen]`` keeps the base layers, the clock tree and Metal1 to
       TopMetal1 with their vias, except the change list's 18 nets.
     - sign-off's ``frozen`` check on the metal revision, the splice's own
       comparison and its failing case ``tests/cases/metal_other_net_moved.sed``,
       and the clock tree check on the metal revision's final stage
   * - 28
     - The island grid did not give the stated reach: a square grid of pitch
       p leaves points p/√2 from its nodes, and islands over the logic band
       alone leave channel and south-gap cells 400 to 500 um from a spare.
     - medium
     - A pitch of 140 um with the island's own width gives 82.6 um at most
       (:doc:`plan`, section Spare cells and the metal revision), with
       islands at the channel mouths and at the strips' edges. Cells deep
       in a pin channel that stay farther are listed.
     - ``make floorplan-check`` on the final revision (items ``islands`` and
       ``spare-reach``), and its failing case
       ``tests/cases/spare_island_removed.tcl``
   * - 29
     - A kept spare flip-flop stops the tree builder.
     - medium
     - Only the spare gates and ties are kept. The flip-flops are left free
       and created after global placement, after the scan swap, so they stay
       on no chain.
     - release 1.2's clock tree stage, the scan chain count of the
       floorplan check (16 chains), and sign-off's structure and equivalence
       checks in its whole run
