Base on the frozen outline signed off
=====================================

The routed base on the frozen outline (run C of the record "Frozen outline:
gaps from the wire counts", flow of 590f082) was signed off in a whole run
with ``--record``, in both modes at the slow, typical and fast corners, with
the kit's main DRC rules and LVS, and with the drop fed at the 255 VDD and 245
VSS points where the chip's assumed TopMetal2 straps cross the block's
TopMetal1 straps. The run took 41 minutes on eight cores of a shared machine::

    PASS  bench        14 of 14 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 316 s
    PASS  slack        42 of 42 items passed, 692 s
    PASS  clocks       13 of 13 items passed, 1157 s
    PASS  routing      6 of 6 items passed, 1559 s
    PASS  gatesim      20 of 20 items passed, 1641 s
    PASS  rtl          7 of 7 items passed, 1944 s
    PASS  lvs          11 of 11 items passed, 1999 s
    PASS  ir           2 of 2 items passed, 2060 s
    PASS  drc          3 of 3 items passed, 2225 s
    PASS  mutants      2 of 2 items passed, 2422 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bulbul_hr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goal on the outline passed: ``die_area_um2 6.9625e+06 (at most
6.965e+06)``. An earlier whole run on the same database stopped at the ir
check, because the feed points in ``signoff/bulbul_hr.power.toml`` were still
those of the old outline (``power.sources: ['TopMetal1', 3130.24, 100.0] lies
on no wire of VDD``). They were regenerated from the grid (``make
power-sources``) and the run was started again.

The project's own checks ran on the same routed design before it: the
equivalence proof, the floorplan check (57.8% placed utilization, within
58% +/- 2), the pin order, both reset simulations, the crossing bench and the
scan shift simulation passed. The clock tree check failed as listed in
``signoff/pending`` (row ``clock_tree_limits``, run record "Clock tree limits
on the routed base").

Not run: the kit's extra DRC rules (off at this size, as at a release) and
its density rules (``density was not checked``).

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - 452b17d, old outline
     - 590f082, frozen outline
   * - die (um)
     - 3,175.68 x 2,268.00
     - 3,121.92 x 2,230.20
   * - die area (um2)
     - 7,202,442
     - 6,962,506
   * - setup, func slow / typical / fast (ns)
     - +0.476 / +1.091 / +1.407
     - +0.412 / +1.334 / +1.572
   * - setup, shift slow (ns)
     - +23.576
     - +23.599
   * - hold, func fast / typical / slow (ns)
     - +0.107 / +0.192 / +0.296
     - +0.107 / +0.184 / +0.305
   * - static IR drop, VDD / VSS
     - 0.171% / 0.117%
     - 0.150% / 0.139%
   * - power, workload at the typical corner (mW)
     - 153.6
     - 154.6
   * - placed cells / synthesized cells
     - 88,652 / 61,024
     - 89,986 / 61,049
   * - utilization, sign-off's cells and macros over the core
     - 55.1%
     - 57.4%
   * - clock arrival clk_pix / clk_fab, slow (ns)
     - 1.735 / 0.750
     - 1.489 / 0.668
   * - mutants caught, all / control
     - 27 of 30 / 16 of 20
     - 26 of 30 / 16 of 20
   * - wire length (m)
     - 7.75
     - 7.91
