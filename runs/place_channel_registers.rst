Read registers in the pin channels
==================================

In the first placements the SRAM read path was among the worst at some
seeds, because the bank register that takes ``A_DOUT`` was placed away from
the macro::

    u_linebuf_prev.u_bank_9.u_macro -> u_linebuf_prev.bank_q[617]     -0.199

The macro's clock-to-output is 5.15 to 5.45 ns at the slow corner, so the
register has to sit next to the pins. The placement step now puts every
register whose D pin is driven by an SRAM output into an inclusive region over
the pin channel of its pair, 1,344 registers in 11 channels. A first try that
also held the write-side registers (2,715 in all) overfilled the channels::

    [ERROR GPL-0301] Utilization 104.167 % exceeds 100% in region channel_0.

The write side has several ns to spare, so it is left free. With the read
registers held, the read paths have 0.45 ns of slack at seed 1, as the plan
estimated, and no read path is among the failing ones at any seed.

.. list-table::
   :header-rows: 1

   * - Seed
     - WNS clk_pix free (ns)
     - WNS clk_pix held (ns)
     - Failing endpoints held
     - WNS clk_fab held (ns)
   * - 1
     - -0.047
     - -0.806
     - 36
     - 1.039
   * - 2
     - -0.396
     - -0.280
     - 8
     - 1.439
   * - 3
     - -0.366
     - -0.041
     - 8
     - 1.215

What remains at seed 1 falls in two families, both set by the RTL (endpoints
within 0.1 ns of failing)::

    u_cand.lines_fetched     -> u_refill_next.write_data   -0.806   28 endpoints
    u_cand.pixel_half        -> u_runbuf.aligned_prev      -0.408    1
    u_cand.pixel_column_low  -> u_runbuf.aligned_prev      -0.301    7
    u_cand.lines_fetched     -> u_refill_next.state        -0.064    2

The refill path starts at ``u_cand.lines_fetched`` at (1,023, 1,995) in the
band along the notch's west edge and ends at a write-buffer entry at
(1,771, 502) in the south leg. About 3 ns of it is the comparison of the line
counts and 3 ns is buffered wire. A register on ``lines_fetched`` at the
refill units, or a registered acceptance flag, splits it. The run buffer's
alignment select is decoded from ``pixel_half`` and ``pixel_column_low`` in
one cycle and fans out to every aligned bit. At seed 2 the refill unit's own
counters lead (``line_count`` to ``word_count``, -0.280 ns), since its
control is drawn apart between the channels it serves.

The spread between seeds (0.77 ns at seed 1 against 0.04 ns at seed 3) comes
from where the placer puts the candidate unit, which pulls on both the
vector-row SRAMs and the pins. Hold before the tree is -0.635 ns, on the
SRAM data inputs as before.
