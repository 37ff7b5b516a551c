Clock trees on the placed design
================================

The trees were built on the placement of da71917 at seed 1, whose ideal
clocks missed clk_pix by 1.187 ns. clk_pix reaches 18,296 registers, 16 clock
gates of 609 registers each and the 22 SRAMs. clk_fab reaches 197 registers.
Every leaf drives at most 8 pins, the kit's fanout limit, and the skew bound
is 0.25 ns. clk_pix took 2,899 buffers in 8 levels and clk_fab 30 buffers in
3 levels.

The arrivals below are those of the rising edge at each clock pin, early and
late averaged, after repair. Clock gates are left out, and the SRAMs are
counted apart from the registers.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Min (ns)
     - Max (ns)
     - Mean (ns)
     - Spread (ns)
   * - clk_pix
     - slow
     - 18,296 registers
     - 1.329
     - 1.596
     - 1.435
     - 0.267
   * - clk_pix
     - slow
     - 22 SRAMs
     - 1.195
     - 1.397
     - 1.268
     - 0.202
   * - clk_pix
     - fast
     - 18,296 registers
     - 0.579
     - 0.712
     - 0.624
     - 0.133
   * - clk_pix
     - fast
     - 22 SRAMs
     - 0.524
     - 0.621
     - 0.555
     - 0.097
   * - clk_fab
     - slow
     - 197 registers
     - 0.568
     - 0.572
     - 0.570
     - 0.004
   * - clk_fab
     - fast
     - 197 registers
     - 0.276
     - 0.281
     - 0.279
     - 0.005

Every register lies within 0.17 ns of its clock's mean at the slow corner,
inside the 0.3 ns that sign-off allows at ports. The slowest edge at a
register's clock pin is 125 ps with the typical library, against a limit of
150 ps.

SRAM clocks
-----------

The read path from an SRAM's clock to its bank register has 5.15 to 5.45 ns
of clock-to-output in it, while the address and write inputs have over
2.5 ns to spare, so the macros should be clocked a little ahead of the
registers. The tree builder puts each pair of SRAMs on a branch of its own
and can pad that branch up to the registers' latency. On the placement before
the read registers were held in the channels it did so, and some banks were
clocked after their own bank registers::

    u_linebuf_next.u_bank_0.u_macro/A_CLK     1.481   (late)
    u_linebuf_next.bank_q[36]/CLK              1.389   (early)
    slack                                      0.207

The clock tree stage now takes out every buffer that serves one SRAM branch
alone and drives the pins with sg13g2_buf_8. On that placement it removed 10
buffers and the read slack of the 22 macros went from 0.19 to 0.48 ns up to
0.33 to 0.72 ns, with the worst setup of the design from 0.195 to 0.330 ns.
On da71917 no branch was padded, and the SRAMs are 0.17 ns ahead of the
registers' mean at the slow corner.

Repair
------

Setup and hold were repaired in one session with the functional and the
shift constraints, each at the slow and the fast corner, so that the scan
paths that func hides behind its case analysis on ``scan_en`` are padded too.
The hold margin is 0.1 ns.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup after tree (ns)
     - Setup repaired (ns)
     - Hold after tree (ns)
     - Hold repaired (ns)
   * - func, slow
     - -1.373 (337 endpoints)
     - 0.289
     - -0.756 (1,276 endpoints)
     - 0.187
   * - func, fast
     - 1.677
     - 1.582
     - -0.342 (1,299 endpoints)
     - 0.100
   * - shift, slow
     - 25.277
     - 24.000
     - -0.757 (1,327 endpoints)
     - 0.187
   * - shift, fast
     - 27.853
     - 27.272
     - -0.342 (1,367 endpoints)
     - 0.100

Hold repair added 5,222 buffers, most of them on the SRAM write data and
address. On the placement of c8887bc its delay cells on the long wires in the
channels left about 90 SRAM data and address inputs above their 0.6 ns slew
limit (up to 1.33 ns), so
slew is now repaired after the first hold pass with a 20% margin, and a
second hold pass pads without downsizing. One input is still over the limit,
``u_linebuf_prev.u_bank_3.u_macro/A_DIN[4]`` at 0.62 ns, and is left to the
repair on the global routes. The standard-cell area is 1.801 mm2 after
repair. The stage took 3 minutes on four threads.

All figures are on estimated wires. The tree's own skew report reads about
1.5 ns on clk_pix because it counts the clock gates, which are reached
early, so the arrivals above are measured at the registers' clock pins.
