Outline from the scan netlist
=============================

The floorplan step first sized the outline for 63% utilization from the
synthesized cell area. On the first full top that gave 1.203 mm2 of cells, a
height of 2,028 um from utilization and 2,080 um from the SRAM arrangement, so
the SRAMs set a die of 2,915.52 × 2,082.78 um. After placement the floorplan
check measured the base revision above the final revision's limit::

    FAIL  utilization  67.8% (limit 63%): 1554318 um2 of cells in 4255651 um2 of L-shaped core less 1962588 um2 of SRAM

The synthesized area leaves out the scan swap and the cells that placement
adds. Each flop becomes its scan twin after the floorplan (sg13g2_dfrbpq_1 of
49.0 um2 becomes sg13g2_sdfrbpq_1 of 63.5 um2), which added 244,000 um2 on
16,792 flops. Tie cells for the SRAMs' unused inputs, port buffers and repair
buffers added another 7.4%.

The floorplan step now counts every flop at its scan twin's area and applies a
placement growth of 1.08 (``placement_growth``) before the final revision's
8% and the 63% target. On the same netlist the utilization bound then set the
outline:

.. list-table::
   :header-rows: 1

   * - Figure
     - From synthesis
     - From the scan netlist
   * - height from utilization (um)
     - 2,028
     - 2,172
   * - height from the SRAM arrangement (um)
     - 2,080
     - 2,080
   * - die (um)
     - 2,915.52 × 2,082.78
     - 3,043.20 × 2,173.50
   * - L area (mm2)
     - 4.554
     - 4.961
   * - placed utilization, base
     - 67.8%
     - 58.0%
   * - WNS clk_pix (ns)
     - -0.717
     - -1.379

The larger outline lengthened the refill acceptance path, whose worst case
runs from ``u_cand.lines_fetched`` at (1,014, 1,950) to
``u_refill_prev.write_data`` next to a bank at (143, 737). About 2.5 ns of it
is comparison logic and 2 ns a chain of repair buffers. That path is
shortened in the RTL (see :doc:`place_first_rtl`). The final revision's
utilization is an estimate (62.8%) until its RTL is placed.
