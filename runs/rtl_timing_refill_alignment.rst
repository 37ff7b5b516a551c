Refill and alignment paths closed in the RTL
============================================

At 148a59f the placed design missed clk_pix by 1.187 ns at seed 1, with 161
failing endpoints. Every failing path started at the candidate unit's
fetched-line count and ended in the next frame's refill unit::

    u_cand.lines_fetched -> u_refill_next.write_data    -1.187   267 paths
    u_cand.lines_fetched -> u_refill_next.state         -0.159     2
    u_cand.lines_fetched -> u_refill_next.line_count    -0.132    11
    u_cand.lines_fetched -> u_refill_next.head_data     -0.048    46

The count leaves ``u_cand`` in the band along the notch's west edge, passes
about 1.9 ns of comparison logic and 1.6 ns of wire to the south leg, and
then decides the acceptance. The acceptance enabled all 640 data flops of the
write buffer, which took another 2.8 ns of buffer tree. Seeds 2 and 3 met or
nearly met the clock, but their worst paths were the same family and the run
buffer's alignment select (``u_cand.pixel_half`` to ``u_runbuf.aligned_next``,
+0.091 ns at seed 2).

Refill acceptance
-----------------

Each refill unit now registers ``pixel_sof``, ``pixel_done`` and
``lines_fetched`` and acts on these copies. The alignment state follows the
registered sof in its own cycle, so the residency check of line 0, one cycle
after the pixel sof, sees the same ``matched`` as before. The comparison of
the line count with the fetched lines is itself registered for the line count
of the next cycle. The refill therefore sees the fetched count two cycles
late, and the comparison is cleared for the two cycles after a pixel sof, in
which the copy still holds the count of the frame before. A late count only
holds a word longer, so the rule of the interface specification (section
Frame alignment) still holds.

A write-buffer entry that is empty now takes the head word in every cycle,
stored or not, and only ``write_request`` marks it as holding a word. The
data enables no longer wait for the acceptance.

The full-frame flag is registered from the next line count in the same way.
The height is taken a cycle late like the other pixel-path inputs, so a new
HEIGHT reaches the refill one cycle after it reaches the pixel path.

Alignment select
----------------

The half and column that select the run buffer's taps came from one register
in ``u_cand`` and fanned out to every aligned bit of eight candidates, whose
match logic is spread over 1.6 mm. The run buffer now takes a copy of both
for each candidate and frame from the stage before, 64 flops in all, and each
copy is placed near its own taps. The latency is unchanged at 32 cycles.

Results
-------

Placement of the same floorplan, before (148a59f) and after (b550c3c):

.. list-table::
   :header-rows: 1

   * - Seed
     - WNS clk_pix before (ns)
     - TNS before (ns)
     - Failing before
     - WNS clk_pix after (ns)
     - TNS after (ns)
     - Failing after
     - WNS clk_fab before / after (ns)
   * - 1
     - -1.187
     - -46.35
     - 161
     - 0.027
     - 0.00
     - 0
     - 1.582 / 1.736
   * - 2
     - 0.055
     - 0.00
     - 0
     - -0.034
     - -0.07
     - 2
     - 1.487 / 1.464
   * - 3
     - -0.415
     - -1.11
     - 6
     - 0.005
     - 0.00
     - 0
     - 1.762 / 1.580

With the refill change alone, seed 1 gave -0.038 ns, all on SRAM read paths.
The worst path left at each seed is now placement, not RTL depth::

    seed 1  u_match.ip_stage            -> u_median.middle          0.027
    seed 2  u_refill_next.head_sof      -> u_refill_next.head_data -0.034
    seed 3  u_linebuf_prev.u_bank_0     -> u_linebuf_prev.bank_q    0.005

At seed 2 the refill unit's control (state and line count) is drawn 1.6 mm
north towards the candidate unit, which reads ``matched`` and
``lines_written`` from it, while its head register stays at the refill pins.
Synthesis gives 61,664 cells against 61,235, and the placed standard-cell
area is 1.700 mm2 against 1.692 mm2.

Checks
------

The flow's placed netlist is equivalent to the RTL after the refill change
and after the last change. The refill unit's cycle-exact testbench was run
with its reference moved to the new input timing. It passes at several seeds
with resets in mid-traffic, framing errors and long frame gaps, and its check
that no line still to be read is overwritten uses the undelayed fetched
count. A version of the RTL without the clear after a pixel sof fails it, and
so does one with the full-frame flag one line late. The top-level smoke test
passes with a latency of 32 cycles.

The project's top-level testbench does not pass yet, on either RTL. Built from
one copy of it, nine of its ten runs give the same error count and the same
latency of 32 cycles before and after these changes (2,312 errors in the
workload run, for example), and the tenth stops at its watchdog in both. The
first errors of each run differ only in the time at which a refill stream
takes its sof word.

Hold is not judged before the clock tree, and none of these placements was
routed.
