Clock tree limits on the routed base
====================================

The clock tree check (``make clock-tree-check``) holds the routed trees to the
timing plan's limits: at most 0.25 ns of register skew for each clock, and an
advance of 0.30 to 3.00 ns of each SRAM's clock on its read registers. On the
base's first routed design on the frozen outline (run C of the record "Frozen
outline: gaps from the wire counts", 57b606d) it failed on three figures::

    FAIL  skew clk_pix     18539 registers at 1.286 to 1.563 ns, mean 1.431 ns, skew 0.277 ns (limit 0.25)
    FAIL  advance          u_linebuf_prev.u_bank_0.u_macro: clock at 1.074 ns, 64 read registers at 1.355 to 1.466 ns, advance 0.281 to 0.392 ns (limits 0.30 to 3.00)
    FAIL  advance          u_linebuf_prev.u_bank_5.u_macro: clock at 1.074 ns, 64 read registers at 1.354 to 1.464 ns, advance 0.281 to 0.391 ns (limits 0.30 to 3.00)

Cause
-----

The tree stage estimated the same tree at 0.152 ns of register skew, and the
pair's branch 0.39 ns ahead of its registers. The tree is balanced on the
kit's layer values, and the extraction of the routed design reads about 1.8
times their wire capacitance (Metal2 to Metal5 together; run record "Wire
capacitance on the frozen outline"), more on the long leaf wires than on the
short ones. The SRAM branches are moved up the tree to a net early enough for
0.6 ns of advance, but a branch can go no earlier than the root, so where the
tree is shallow the stage settles for half of it, and routing takes about
0.1 ns more.

Trials
------

Each trial started from the same placed database and changed the tree stage
alone. None was better on every figure.

.. list-table::
   :header-rows: 1

   * - Trial
     - Routed skew (ns)
     - Least SRAM advance (ns)
     - Setup / hold, flow's extraction (ns)
     - Result
   * - C, as committed
     - 0.277
     - 0.281 (2 SRAMs under 0.30)
     - +0.408 / +0.073
     - routed, signed off
   * - D, every layer's capacitance scaled by 1.79 in the tree stage
     - not routed
     - not routed
     - -0.839 on the global routes
     - the route stage stopped at its limit of -0.645 ns
   * - X1, ``-max_skew 0.15``, three quarters of the advance at least
     - 0.218
     - 0.200 (8 SRAMs under 0.30)
     - -0.003 / +0.061
     - routed; one repair inverter left without a load
   * - X2, clock layers' capacitance scaled by 1.79, three quarters of the
       advance at least
     - 0.336
     - 0.143 (7 SRAMs under 0.30)
     - +0.231 / +0.014
     - routed; one repair inverter left without a load
   * - X3, ``-max_skew 0.15``, 0.9 ns of advance aimed at
     - not routed
     - 0.23 estimated in the tree stage
     - not timed
     - stopped after the tree stage: the branches under the root gained no more

The check refuses a design with a driver that has no parasitics, so the
figures of X1 and X2 were read with a copy of the check that only reported
that driver (``rebuffer16266``, an inverter whose output has no load).

Outcome
-------

The base keeps the tree of C. The miss is listed in ``signoff/pending`` as
``clock_tree_limits``, and the CI and whole-run targets run the check and go
on after a miss only while that row is listed. Setup and hold are met at
every corner in sign-off with this tree (run record "Base on the frozen
outline signed off"), so the limits are not yet reached by margin, not by
timing. A fix would take the SRAM branches from a trunk of their own at the
clock root, which was not tried.
