First placement of the full RTL
===============================

The full top was first placed at commit 59095fe and missed clk_pix by
2.791 ns at 1,048 endpoints. The worst paths ran between the previous frame's
refill unit, whose write-buffer entries sit in the west column's channels,
and the candidate unit in the band along the notch's west edge::

    u_refill_prev.line_count[0]  -> u_cand.pixel_active[3]            -2.791
    u_refill_prev.head_sof       -> u_refill_prev.head_data[11]       -2.756
    u_refill_prev.line_count[0]  -> u_cand.line_resident              -2.730

At 148a59f (frame settings carried with the pixels) the same flow gave a
worst slack of -0.047 ns at one endpoint. The netlist changed little between
the two, and the same refill paths still lead at other placement seeds, so
most of the difference is placement. Seeds 2 and 3 on the 148a59f netlist
spread the result:

.. list-table::
   :header-rows: 1

   * - Seed
     - WNS clk_pix (ns)
     - TNS clk_pix (ns)
     - Failing endpoints
     - WNS clk_fab (ns)
   * - 1 (the flow's)
     - -0.047
     - -0.05
     - 1
     - 1.165
   * - 2
     - -0.396
     - -3.26
     - 29
     - 0.585
   * - 3
     - -0.366
     - -2.63
     - 11
     - 0.321

The worst path of each seed falls in one of five families. Each is a wire
across the band or a logic depth that the RTL sets:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst (ns)
     - Cause
   * - ``u_cand.lines_fetched``
     - ``u_refill_prev.write_data``, ``head_data``
     - -0.272
     - 2.5 ns of comparison logic, then about 2 mm of wire from the candidate
       unit to the west column's entries
   * - ``u_cand.pixel_half``
     - ``u_runbuf.aligned_prev``
     - -0.396
     - alignment select decoded from one register and fanned out to the run
       buffers
   * - ``u_fetch.lane_select``
     - ``u_runbuf...run``
     - -0.366
     - lane AND-OR in front of the run buffers
   * - ``u_linebuf_*.u_bank_N.u_macro``
     - ``u_linebuf_*.bank_q``
     - -0.199
     - SRAM clock-to-output of 5.15 to 5.45 ns; the bank register was placed
       away from the macro's pins
   * - ``u_linebuf_next.bank_q``
     - ``u_runbuf...run``
     - -0.189
     - read word from the south leg to the corner

Seed 1 meets the placed milestone (-0.32 ns on clk_pix, -0.5 ns on clk_fab),
seeds 2 and 3 do not. The flow keeps seed 1, and the result counts as met only
once the refill and alignment paths have margin at every seed.

The flow's run at 148a59f counted 61,235 cells after synthesis (59,304
without buffers, 18,493 registers) and 77,160 standard cells after placement
(66,173 without buffers), with 57.9% utilization. The die is
3,117.12 × 2,226.42 um, 5.205 mm2 of L, set by utilization, and the SRAM
arrangement needs 2,080 um of height against the 2,226 um used.

Hold is -0.690 ns before the clock tree, on the SRAMs' data inputs from the
write-buffer registers. That is the input hold of the macros, which the hold
repair after the tree must pad. Nothing was routed, so congestion, DRC and
the static drop are unchecked.

.. image:: images/place.png
