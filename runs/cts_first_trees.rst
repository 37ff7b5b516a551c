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
     - 1.334
     - 1.575
     - 1.454
     - 0.241
   * - clk_pix
     - slow
     - 22 SRAMs
     - 0.644
     - 0.922
     - 0.804
     - 0.278
   * - clk_pix
     - fast
     - 18,296 registers
     - 0.584
     - 0.698
     - 0.633
     - 0.114
   * - clk_pix
     - fast
     - 22 SRAMs
     - 0.288
     - 0.417
     - 0.359
     - 0.129
   * - clk_fab
     - slow
     - 197 registers
     - 0.569
     - 0.573
     - 0.570
     - 0.004
   * - clk_fab
     - fast
     - 197 registers
     - 0.277
     - 0.282
     - 0.279
     - 0.005

Every register lies within 0.13 ns of its clock's mean at the slow corner,
inside the 0.3 ns that sign-off allows at ports. The slowest edge at a
register's clock pin is 125 ps with the typical library, against a limit of
150 ps.

SRAM clocks
-----------

The read path from an SRAM's clock to its bank register has 5.15 to 5.45 ns
of clock-to-output in it, and the SRAM inputs hold for up to 1.05 ns at the
slow corner, so every address and data bit needs delay. The address and
write inputs have over 2.5 ns of setup to spare. The macros are therefore
clocked ahead of the registers.

The tree builder puts each pair of SRAMs on a branch of its own and can pad
that branch up to the registers' latency. On the placement before the read
registers were held in the channels it did so, and some banks were clocked
after their own bank registers::

    u_linebuf_next.u_bank_0.u_macro/A_CLK     1.481   (late)
    u_linebuf_next.bank_q[36]/CLK              1.389   (early)
    slack                                      0.207

The clock tree stage first takes out every buffer that serves one branch
alone and drives the pair with sg13g2_buf_8. On that placement this removed
10 buffers and took the read slack of the 22 macros from 0.19 to 0.48 ns up
to 0.33 to 0.72 ns. Then each branch buffer is fed from the first net up the
tree whose driver switches 0.9 ns before the branch did (0.6 ns of advance
and 0.3 ns for the added buffers), through an sg13g2_buf_16 placed at that
net's driver, so that the registers on the net see one more pin and no long
wire. A feeder takes at most 8 branches. On da71917 the 12 branches moved
under 3 nets through 4 feeders, and the SRAMs now lead the registers' mean
by 0.65 ns at the slow corner and 0.27 ns at the fast one.

.. list-table::
   :header-rows: 1

   * - On da71917
     - SRAMs in the tree
     - SRAMs 0.65 ns ahead
   * - hold failing after the tree, func slow
     - 1,276 endpoints, -0.756 ns
     - 202 endpoints, -0.252 ns
   * - setup after repair, clk_pix
     - 0.289 ns
     - 0.584 ns
   * - SRAM read paths after repair
     - not measured
     - 0.833 to 1.146 ns
   * - SRAM address and write setup
     - not measured
     - 2.586 ns at least
   * - hold buffers
     - 5,222
     - 4,429
   * - standard-cell area
     - 1.801 mm2
     - 1.784 mm2

On the netlist of 0475711, whose placement is shallower in the tree, no net
with room switched the full 0.9 ns ahead for 9 of the 12 branches, which
then stayed in place. A branch now takes the earliest net with room that
gains at least half the advance. All 12 branches then moved through 2
feeders, the SRAMs lead the registers by 0.56 ns at the slow corner (0.739
against 1.303 ns), setup after repair went from 0.384 to 0.696 ns, and hold
met at both corners with 3,756 hold buffers.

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
     - -1.367 (342 endpoints)
     - 0.396
     - -0.252 (202 endpoints)
     - 0.173
   * - func, fast
     - 1.677
     - 1.619
     - -0.118 (249 endpoints)
     - 0.057
   * - shift, slow
     - 25.274
     - 23.511
     - -0.512 (263 endpoints)
     - 0.173
   * - shift, fast
     - 27.851
     - 27.111
     - -0.242 (317 endpoints)
     - 0.057

The worst setup at the slow corner is now the recovery of the pixel reset
(0.396 ns), and clk_fab has 1.753 ns. Most hold buffers serve the margin
between 0.05 and 0.1 ns: with a margin of 0.05 ns the same schedule took 952,
but left SRAM inputs at 0.02 ns of hold at the fast corner.

Hold repair puts delay cells on the long write-data wires in the channels.
On the placement of c8887bc they left about 90 SRAM data and address inputs
above their 0.6 ns slew limit (up to 1.33 ns). Slew is now repaired after
the first hold pass with a 20% margin, hold is padded again without
downsizing, and a last slew repair clears the 19 inputs (up to 0.65 ns) that
the second pass left. That last step lowers the hold slack of two SRAM data
inputs of ``u_linebuf_prev`` to 0.057 and 0.064 ns at the fast corner, which
the repair on the global routes pads again. The standard-cell area is
1.784 mm2 after repair, and the stage took 3 minutes on four threads.

All figures are on estimated wires. The tree's own skew report reads about
1.5 ns on clk_pix because it counts the clock gates, which are reached
early, so the arrivals above are measured at the registers' clock pins.
