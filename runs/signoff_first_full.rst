First whole sign-off run
========================

The routed design of 452b17d (run record "First clean route: tie cells back in
the channels") was signed off with every check of the configuration, in both
modes at the slow, typical and fast corners, with the kit's main DRC rules and
LVS, and with the drop fed at the 261 VDD and 251 VSS points where the chip's
assumed TopMetal2 straps cross the block's TopMetal1 straps. The run took
20 minutes on eight cores::

    PASS  bench        14 of 14 items passed, 47 s
    PASS  coverage     3 of 3 items passed, 127 s
    PASS  slack        42 of 42 items passed, 283 s
    PASS  clocks       13 of 13 items passed, 602 s
    PASS  gatesim      20 of 20 items passed, 624 s
    PASS  routing      6 of 6 items passed, 827 s
    PASS  rtl          7 of 7 items passed, 1032 s
    PASS  ir           2 of 2 items passed, 1150 s
    PASS  drc          3 of 3 items passed, 1188 s
    PASS  lvs          11 of 11 items passed, 1189 s
    PASS  mutants      2 of 2 items passed, 1214 s
    PASS  goals        3 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bulbul_hr: run once with --record, and commit it
    SIGNOFF FAIL bulbul_hr (not signed off): 29 passed; failed: record

Every check but one passed. The record check failed because the project had
no recorded figures yet. A second whole run with ``--record`` on the same
database gave SIGNOFF PASS and wrote ``runs/signoff.csv``, which was
committed, and a third run held the figures to it::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bulbul_hr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The database was rebuilt from a clean checkout by CI's flow, and its placed
and final DEFs came out byte for byte the same as the one signed off.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func slow / typical / fast
     - 0.476 / 1.091 / 1.407 ns
   * - setup slack, shift slow
     - 23.576 ns
   * - hold slack, func slow / typical / fast
     - 0.296 / 0.192 / 0.107 ns
   * - hold slack, shift fast
     - 0.107 ns
   * - clock arrival at registers, clk_pix slow / fast
     - 1.735 / 0.720 ns
   * - clock arrival at registers, clk_fab slow / fast
     - 0.750 / 0.347 ns
   * - clock-pin slew at the typical corner
     - 91 ps
   * - static drop, VDD / VSS
     - 0.171% (2.06 mV) / 0.117% (1.41 mV)
   * - power on the workload, typical corner
     - 153.6 mW (clock 23.2 mW, SRAMs 20.9 mW)
   * - router violations, DRC markers, LVS
     - 0, 0, clean
   * - placed cells, standard-cell area
     - 88,652 with fill excluded, 1.829 mm2
   * - utilization as sign-off counts it (cells and macros over the core)
     - 55.1%
   * - wire length, vias
     - 7.75 m, 757,855
   * - mutants caught, all / control
     - 90% / 80%
   * - lines and branches covered
     - 100% / 99.7%

Not checked by this run: the kit's extra DRC rules (off at this size until a
release run), metal density (no fill shapes yet), and the inside of the kit's
SRAMs, which DRC and LVS take as black boxes. The drop rests on the assumed
TopMetal2 pitch of the integration notes.
