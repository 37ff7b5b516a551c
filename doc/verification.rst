Verification checks
===================

Sign-off judges the testbench, equivalence, crossings, timing and the layout.
Two short simulations of the project's own cover what it does not: every scan
chain must shift on the placed netlist, and no control output may be unknown
once a reset has acted. Both run in the simulator. The commands and their
options are in ``tools/checks.mk``, and ``tools/README.rst`` names the tools.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Target
     - Runs
     - Fails when
   * - ``make scan-shift``
     - the netlist of the placed database in shift mode
     - a scan output does not repeat its scan input after exactly the
       chain's length, or a chain cannot be traced
   * - ``make xcheck``
     - the RTL in four states through both resets, idle inputs, random
       traffic and each reset alone
     - ``px_valid``, ``rf_prev_ready``, ``rf_next_ready``, ``ahb_readyout``
       or ``ahb_resp`` is unknown at a sample

Scan shift
----------

The netlist is written from the placed database, after the chains have been
stitched. The simulation holds ``scan_mode`` and ``scan_en`` at 1 and both
resets high, and drives both clock ports from one 40 ns scan clock, as in the
shift constraints. Every flop starts at a random value. Each scan input gets
a pseudo-random stream of its own (a 16-bit LFSR with a seed for each chain),
which changes on the falling edge, and each scan output is sampled on the
falling edge as well. A chain passes when its output equals its input stream
delayed by the chain's length, inverted if the chain has an odd number of
inverters, over 256 consecutive bits. A chain that is a flop short or long,
open, not shifting, or joined to another chain's stream fails. The report then
gives the delay at which the stream was seen, if it was seen at all.

The expected lengths are traced in the placed database, not taken from the
netlist under test. The trace walks back from each ``scan_out`` port through
buffers, inverters and delay cells to the driving scan flop, and from its SCD
pin on to the flop before it, until it reaches the chain's own ``scan_in``
port. It fails on any other cell in the path, on a chain that starts at
another port or is longer than the specification's limit, and on a scan flop
that is on no chain or on two.

Standard cells are modelled from the kit's slow Liberty file. The clock gate
``sg13g2_slgcp_1`` has no function there, so it is modelled in
``tests/sg13g2_slgcp_1.sv`` as a latch that is open while the clock is low and
passes ``GATE`` or ``SCE``. The SRAMs use the kit's functional models. They
are on no chain.

The make variables ``SCAN_SHIFT_STAGE`` (default ``place``) and
``SCAN_SHIFT_SEED`` (default 1) select the database and the random start
state. ``SCAN_NETLIST_EDIT`` names a script that edits a copy of the netlist
before it is simulated.

.. list-table:: Placed database, seed 1
   :header-rows: 1
   :widths: 20 16 14 20 30

   * - Chains
     - Clock
     - Flops each
     - Stream seen after
     - Result
   * - 0 to 13
     - ``clk_pix``
     - 1,220
     - 1,220 cycles
     - pass
   * - 14
     - ``clk_pix``
     - 1,216
     - 1,216 cycles
     - pass
   * - 15
     - ``clk_fab``
     - 197
     - 197 cycles
     - pass

The 16 chains hold all 18,493 flops. The whole target takes about 5 s, of
which the build of the simulation takes 4 s and the 1,540 shift cycles a
tenth of a second.

``tests/cases/scan_skip_flop.tcl`` is the failing case. It connects the SCD
pin of the first scan flop that is fed straight from another flop to that
flop's own scan input, so that one flop drops out of its chain::

    make scan-shift SCAN_NETLIST_EDIT=tests/cases/scan_skip_flop.tcl

On the placed database the edit moved ``u_cand.beat_current[0]``, and the run
failed with::

    scan shift: chain 11 FAILS, expected after 1220 cycles, seen after 1219
    scan shift: 1 of 16 chains fail

Reset in four states
--------------------

The RTL runs with the kit's functional SRAM models and the clock gate model
above. Every register and every input starts unknown. ``clk_pix`` runs at
6.45 ns and ``clk_fab`` at 10 ns, with an offset between them. ``scan_mode``
and ``scan_en`` are 0 and ``ahb_ready`` follows ``ahb_readyout``. Data inputs
stay unknown whenever their valid (or ``ahb_sel``) is low, so that a control
output that depends on them is caught.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Phase
     - Length
     - Inputs
   * - both resets
     - 8 ``clk_fab`` cycles
     - valids and ``ahb_sel`` low
   * - idle
     - 200 ``clk_pix`` cycles
     - as in reset
   * - traffic
     - 3,000 ``clk_pix`` cycles
     - pixel beats in three cycles of four, refill words in one of two,
       bus reads in one ``clk_fab`` cycle of two, an eighth of them of byte
       size and a quarter at a random address
   * - pixel reset alone
     - 8 ``clk_pix`` cycles, then 500
     - traffic goes on, and the pixel stream and both refill streams start
       again with ``sof``
   * - fabric reset alone
     - 8 ``clk_fab`` cycles, then 500 ``clk_pix`` cycles
     - the bus is idle during the reset, and pixel traffic goes on

``rst_fab_n`` is released on a rising edge of ``clk_fab``, and ``rst_pix_n``
at a time unrelated to either clock. The pixel outputs are sampled on every
falling edge of ``clk_pix``, and the bus outputs on every falling edge of
``clk_fab``, from the first rising edge after both resets are asserted to the
end of the run. The run takes 27.4 us of simulated time and under a second.

.. list-table:: Seed 1
   :header-rows: 1
   :widths: 50 50

   * - Count
     - Value
   * - pixel beats in
     - 3,066
   * - pixels out
     - 3,006
   * - refill words taken (previous, next)
     - 1,989 and 2,025
   * - bus transfers
     - 1,117
   * - cycles with ``ahb_readyout`` low
     - 318
   * - unknown control outputs
     - 0

Seeds 2 and 3 pass as well.

``tests/cases/px_valid_without_reset.patch`` is the failing case. It removes
``px_valid`` from the reset branch of the output register in ``hr_out``::

    make xcheck XCHECK_PATCH=tests/cases/px_valid_without_reset.patch

The run failed with 15 unknown samples of ``px_valid``, all in the first
reset, the first at 51.6 ns.

Not covered
-----------

The scan simulation checks shift only. Capture, timing and fault coverage are
not simulated. The cells have no delays, and the placed database has no clock
tree yet, so the check must be run again on the routed database once the flow
reaches it. The SRAMs and their BIST ports are not tested.

The reset simulation runs on the RTL only. An ``if`` on an unknown condition
takes its ``else`` branch in the simulator, so an unknown can be hidden
inside the RTL before it reaches a port. Data outputs, ``px_sof`` and
``px_eol`` are not checked, and neither are the values of the control outputs,
which the top-level testbench checks. The traffic covers about three lines of
one frame.
