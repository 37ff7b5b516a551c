Runs
====

Each row is one run of the flow at full size. Timing is at the slow corner
(1.08 V, 125 C) with the functional constraints, 5% derates and ideal clocks
up to placement. From the clock tree on, clocks are propagated and hold is
the worst of func and shift at the slow and fast corners. Hold before the
tree is shown for completeness and is not judged. Area is the placed
standard-cell area. The records below the table explain the runs that
decided something.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 16 10 12 10 8 10

   * - Run
     - RTL
     - Stage
     - WNS clk_pix / clk_fab (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
   * - trial, outline from synthesis
     - first full top
     - place
     - -0.717 / 1.804
     - -2.44
     - -0.691
     - not run
     - not run
     - 1.554
   * - trial, outline from scan netlist
     - first full top
     - place
     - -1.379 / 1.722
     - -48.62
     - -0.691
     - not run
     - not run
     - 1.557
   * - first committed top
     - 59095fe
     - place
     - -2.791 / 1.168
     - -1841.57
     - not kept
     - not run
     - not run
     - not kept
   * - phase and weights with the pixels
     - 148a59f
     - place
     - -0.047 / 1.165
     - -0.05
     - -0.690
     - not run
     - not run
     - 1.692
   * - read registers in the channels, seed 1
     - 148a59f
     - place
     - -0.806 / 1.039
     - -19.00
     - -0.635
     - 138,360
     - not run
     - 1.699
   * - same, seed 2
     - 148a59f
     - place
     - -0.280 / 1.439
     - -0.69
     - -0.622
     - not run
     - not run
     - not kept
   * - same, seed 3
     - 148a59f
     - place
     - -0.041 / 1.215
     - -0.21
     - -0.656
     - not run
     - not run
     - not kept
   * - 98 um channels, strip blocked, seed 1
     - 148a59f
     - place
     - -1.187 / 1.582
     - -46.35
     - -0.640
     - 55,131
     - not run
     - 1.692
   * - same, seed 2
     - 148a59f
     - place
     - 0.055 / 1.487
     - 0.00
     - -0.648
     - not run
     - not run
     - not kept
   * - same, seed 3
     - 148a59f
     - place
     - -0.415 / 1.762
     - -1.11
     - -0.648
     - not run
     - not run
     - not kept
   * - clock trees, SRAMs in the register tree
     - 148a59f
     - cts
     - 0.289 / 1.614
     - 0.00
     - 0.100
     - not run
     - not run
     - 1.801
   * - same, global route
     - 148a59f
     - global route
     - not timed
     - not timed
     - not timed
     - 66,770
     - not run
     - 1.801
   * - clock trees, SRAMs 0.65 ns ahead
     - 148a59f
     - cts
     - 0.396 / 1.753
     - 0.00
     - 0.057
     - not run
     - not run
     - 1.784
   * - same, global route
     - 148a59f
     - global route
     - not timed
     - not timed
     - not timed
     - 60,020
     - not run
     - 1.784
   * - clock trees, SRAMs 0.56 ns ahead
     - 0475711
     - cts
     - 0.696 / 1.951
     - 0.00
     - 0.090
     - not run
     - not run
     - 1.790
   * - same, global route
     - 0475711
     - global route
     - not timed
     - not timed
     - not timed
     - 66,309
     - not run
     - 1.790
   * - RTL timing fixes, seed 1
     - b550c3c
     - place
     - 0.027 / 1.736
     - 0.00
     - -0.641
     - not run
     - not run
     - 1.700
   * - same, seed 2
     - b550c3c
     - place
     - -0.034 / 1.464
     - -0.07
     - -0.629
     - not run
     - not run
     - not kept
   * - same, seed 3
     - b550c3c
     - place
     - 0.005 / 1.580
     - 0.00
     - -0.648
     - not run
     - not run
     - not kept
   * - read words merged per channel pair, gates held in the channels
     - 6250ed2
     - place, global route
     - -1.220 / 1.790
     - -175.48
     - -0.658
     - 71,902
     - not run
     - not kept
   * - merge gates placed freely, select per byte
     - 9059082
     - place
     - 0.065 / 1.728
     - 0.00
     - -0.643
     - not run
     - not run
     - 1.699
   * - trees on 3da32f9, global route
     - 3da32f9
     - global route
     - not timed
     - not timed
     - not timed
     - 69,360
     - not run
     - not kept
   * - channel regions dropped after global placement
     - 3da32f9
     - global route
     - 0.297 (worst of both)
     - 0.00
     - 0.100
     - 1,450
     - not run
     - not kept
   * - west channels 121.8 um, soft blockages at their mouths
     - 3da32f9
     - finish
     - -0.632 / 0.267
     - -44.32
     - 0.064
     - 531
     - 0
     - 1.797
   * - global routes estimated with the extracted capacitance
     - 3da32f9
     - finish
     - 0.410 / 0.827
     - 0.00
     - 0.086
     - 635
     - 0
     - 1.829
   * - whole sign-off run
     - 452b17d
     - sign-off, extracted
     - 0.476 (func slow)
     - 0.00
     - 0.107 (fast)
     - 635
     - 0
     - 1.829
   * - frozen outline, gaps from wire counts (A)
     - 39ac42d
     - finish
     - 0.368 (func slow)
     - 0.00
     - 0.067
     - 950
     - 0
     - 1.696
   * - same, arming fix (B)
     - d61f5c6
     - finish
     - 0.307 (func slow)
     - 0.00
     - 0.067
     - 1,561
     - 0
     - not kept
   * - same, notch pins on the notch edge (C)
     - 57b606d
     - finish
     - 0.408 (func slow)
     - 0.00
     - 0.073
     - 2,257
     - 0
     - 1.699
   * - C, tree on scaled wires of every layer (D)
     - 57b606d
     - global route, stopped
     - -0.839 (func slow)
     - -71.77
     - not timed
     - 1,822
     - not run
     - 1.699
   * - C, tree with -max_skew 0.15 (X1)
     - 57b606d
     - finish
     - -0.003 (func slow)
     - -0.003
     - 0.061
     - 2,800
     - 0
     - 1.699
   * - C, tree on scaled clock wires (X2)
     - 57b606d
     - finish
     - 0.231 (func slow)
     - 0.00
     - 0.014
     - 4,201
     - 0
     - 1.699
   * - whole sign-off run on the frozen outline (C)
     - 590f082
     - sign-off, extracted
     - 0.412 (func slow)
     - 0.00
     - 0.107 (fast)
     - 2,257
     - 0
     - 1.699
   * - final revision on the frozen outline
     - 6c93272
     - global route, stopped
     - -2.561 (func slow)
     - -1261.29
     - -0.361
     - 12,862
     - not run
     - 1.854
   * - final revision, trial 0 of its routing record
     - 590f082 with 00728d6
     - global route, stopped
     - -2.550 (func slow)
     - -1656.69
     - -0.616
     - 12,569
     - not run
     - 1.735
   * - final revision, registered chroma selects (trial 7)
     - 590f082 with 3c9e0a0
     - global route, no route
     - not timed
     - not timed
     - not timed
     - no route
     - not run
     - 1.777
   * - same, channels limited to 30%, mouths opened (trial 8)
     - 590f082 with 3c9e0a0
     - global route, stopped
     - -7.342 (func slow)
     - -10111.9
     - -0.182
     - 20,322
     - not run
     - about 1.78
   * - final revision, SRAM clock feeders of at most 2.1 mm (trial 9)
     - c3dfb36 with 00728d6
     - global route, before repair
     - -4.022 (func slow)
     - -3006.11
     - -0.158
     - 16,758
     - not run
     - 1.854
   * - final revision, routed past the route stage's stop (trial 13)
     - d5a1827
     - route, sign-off's slack check
     - -2.320 (func slow)
     - -581.5
     - -0.227 (fast)
     - 34,805
     - 0
     - 1.831
   * - base, scan chains within clock gates (trial 15, not kept)
     - c3dfb36 and new stitching
     - finish, extracted in the flow
     - 0.109 (func slow)
     - 0.00
     - 0.096 (fast)
     - 4,059
     - 0
     - 1.699
   * - final revision, scan chains within clock gates (trial 15, not kept)
     - d5a1827 and new stitching
     - route, extracted in the flow
     - -1.719 (func slow)
     - 836 ends
     - 0.046 (fast)
     - 32,741
     - 0
     - 1.831
   * - final revision, CSCALE per candidate and scale apart (trial 16, RTL not
       simulated, not kept)
     - d5a1827 edited, chains within gates
     - global route, before repair
     - -4.404 (func slow)
     - -2569.97
     - -0.794
     - 34,056
     - not run
     - 1.843
   * - final revision, estimates from the extraction rules (trial 17, not
       kept)
     - d5a1827, chains within gates
     - route, extracted in the flow
     - -0.758 (func slow)
     - 54 ends
     - 0.028 (fast)
     - 35,172
     - 0
     - 1.901, after the repair on extracted wires
   * - final revision, as 17 with repair at ten times the price of area
       (trial 19, not kept)
     - d5a1827, chains within gates
     - route, extracted in the flow
     - -0.509 (func slow)
     - 45 ends
     - 0.050 (fast)
     - 28,492
     - 0
     - 1.886, after the repair on extracted wires
   * - final revision, chroma sum in two parts, route stage's repair (trial
       21, not kept)
     - first split of the chroma sum
     - route, extracted in the flow
     - -12.823 (func slow)
     - 445 ends
     - -0.016 (fast)
     - 21,725
     - 0
     - not measured
   * - final revision, as 21 without the route stage's repair (trial 23, not
       kept)
     - first split of the chroma sum
     - route, extracted in the flow
     - -0.090 (func slow)
     - 5 ends
     - -0.087 (fast)
     - 21,725
     - 0
     - 1.897, after the repair on extracted wires
   * - final revision, signed off (trial 24)
     - 6bad106
     - ECO, extracted in the flow
     - +0.154 (func slow)
     - 0.00
     - 0.029 (fast)
     - 19,797
     - 0
     - 1.903
   * - base, clock ECO stage, whole sign-off run
     - 3774d64
     - sign-off, extracted
     - 0.444 (func slow)
     - 0.00
     - 0.102 (fast)
     - 2,257
     - 0
     - 1.699
   * - final revision, clock ECO stage trial (not kept)
     - 3774d64 with buffers in the final revision
     - clock ECO, extracted in the flow
     - not timed (skew 0.757)
     - not timed
     - not timed
     - rerouted round congestion
     - 0
     - not kept
   * - final revision, clock ECO trials, one cell type for every early
       leaf (not kept)
     - 3774d64, aim 0.24 ns
     - clock ECO, extracted in the flow
     - not timed (skew 0.306 to 0.726)
     - not timed
     - not timed
     - route as in trial 24
     - 0
     - not kept
   * - final revision, clock ECO with delay cells by lateness and drivers
       made smaller in full rows, whole sign-off run
     - e5c0202
     - sign-off, extracted
     - 0.116 (func slow, recovery)
     - 0.00
     - 0.051 (fast)
     - 19,797, route as in trial 24
     - 0
     - 1.946, sign-off's cell area
   * - base with the final revision's four layout settings (trial, not
       kept)
     - ab8e4e2, settings changed in a scratch worktree
     - ECO, extracted in the flow
     - +0.261 (func slow)
     - 0.00
     - 0.035 (fast)
     - 5,005
     - 0
     - 1.772, final stage
   * - base, whole sign-off run from clean clones of 1aa23a4 and of the
       tag v1.1-base
     - 1aa23a4, 337872d
     - sign-off, extracted
     - 0.444 (func slow)
     - 0.00
     - 0.102 (fast)
     - 2,257
     - 0
     - 1.699
   * - final revision, whole sign-off run from a clean clone
     - 1aa23a4
     - sign-off, extracted
     - 0.116 (func slow, recovery)
     - 0.00
     - 0.051 (fast)
     - 19,797, route as in trial 24
     - 0
     - 1.946, sign-off's cell area
   * - base, whole sign-off run with --record from a clean clone
     - 4bf03ec
     - sign-off, extracted
     - 0.444 (func slow)
     - 0.00
     - 0.102 (fast)
     - 2,257
     - 0
     - 1.699
   * - final revision, whole sign-off run with --record from a clean
       clone
     - 4bf03ec
     - sign-off, extracted
     - 0.116 (func slow, recovery)
     - 0.00
     - 0.051 (fast)
     - 19,797, route as in trial 24
     - 0
     - 1.946, sign-off's cell area

   * - final revision, release 1.2 with spare islands, flow
     - 8882331
     - ECO stage, flow's extraction
     - 0.149 (func slow)
     - 0.00
     - 0.022 (fast)
     - 21,206
     - 0
     - 1.976, sign-off's cell area
   * - final revision, release 1.2, whole sign-off run with --record
     - 8882331
     - sign-off, extracted
     - -0.014 (func slow, one endpoint)
     - -0.01
     - 0.010 (fast)
     - 21,206
     - 0
     - 1.976, sign-off's cell area

   * - metal revision, release 1.3, whole sign-off run (stopped at 1,444 s)
       and the rest of its checks alone
     - aee1af8
     - sign-off, extracted
     - -0.014 (func slow, one endpoint, as release 1.2)
     - -0.01
     - hold items passed
     - release 1.2's routes and 18 nets
     - 0
     - 1.976, release 1.2's cells
   * - base ECO, capture mend, whole sign-off run with --record
     - a6b50f0
     - sign-off, extracted
     - 0.444
     - 0.00
     - 0.102 (fast)
     - base's routes and 5 nets
     - 0
     - 1.849, sign-off's cell area
   * - final revision, release 1.2 with the capture mend, whole sign-off run
       with --record
     - 9bf68b4
     - sign-off, extracted
     - 0.093
     - 0.00
     - 0.037
     - not kept
     - 0
     - 1.969, sign-off's cell area
   * - metal revision, release 1.3 on the new layout, whole sign-off run
       with --record (design check failed, 13 bench runs)
     - 9d921ed
     - sign-off, extracted
     - 0.092
     - 0.00
     - 0.037
     - release 1.2's routes and 19 nets
     - 0
     - 1.969, release 1.2's cells
   * - metal revision, release 1.3, twelve bench runs, whole sign-off run
       with --record (SIGNOFF PASS)
     - 9d921ed, bench of d025290
     - sign-off, extracted
     - 0.092
     - 0.00
     - 0.037
     - release 1.2's routes and 19 nets
     - 0
     - 1.969, release 1.2's cells

Overflow is that of the global route, in tracks over the adjusted capacity,
and DRC is the router's count after detailed routing. Records:

- :doc:`outline_from_scan_netlist`
- :doc:`pdn_metal5_core_straps`
- :doc:`place_first_rtl`
- :doc:`place_channel_registers`
- :doc:`channel_congestion`
- :doc:`cts_first_trees`
- :doc:`route_first_global`
- :doc:`rtl_timing_refill_alignment`
- :doc:`route_channel_ties`
- :doc:`channel_pair_merge`
- :doc:`signoff_logic_placed`
- :doc:`signoff_first_full`
- :doc:`frozen_outline_gaps`
- :doc:`signoff_frozen_outline`
- :doc:`clock_tree_limits`
- :doc:`wire_capacitance`
- :doc:`final_revision_flow`
- :doc:`final_revision_closure`
- :doc:`final_revision_estimates`
- :doc:`release_1_0`
- :doc:`fill_density`
- :doc:`clock_eco`
- :doc:`clock_eco_final`
- :doc:`extra_rules`
- :doc:`base_final_settings`
- :doc:`signoff_clean_checkout`
- :doc:`release_1_2`
- :doc:`release_1_3`
- :doc:`capture_mend`
- :doc:`refill_rate`

The picture ``images/place.png`` is made by ``make image`` from the placed
DEF.
