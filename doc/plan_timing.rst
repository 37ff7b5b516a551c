Timing constraints
==================

bulbul_hr is timed in two modes. In the functional mode (``func``) the pixel
clock and the fabric clock are asynchronous to each other, and every crossing
between them passes a two-flop synchronizer or is data that a synchronized
handshake qualifies. In scan shift (``shift``) one tester clock drives both
clock ports, and it is timed as a single clock (``scan_clock``) with two
sources. Setup is timed at the slow corner (1.08 V, 125 C) and hold at
every corner. Each mode has a constraint file of its own, and synthesis, the
layout flow and sign-off read the same files.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 16 16

   * - Clock
     - Mode
     - Period (ns)
     - Setup uncertainty (ns)
     - Hold uncertainty (ns)
   * - ``clk_pix``
     - func
     - 6.45
     - 0.20
     - 0.05
   * - ``clk_fab``
     - func
     - 10.0
     - 0.30
     - 0.05
   * - ``scan_clock`` on both ports
     - shift
     - 40.0
     - 0.30
     - 0.05

On-chip variation is covered by derates of 5% early and late on cell and net
delays. Both SRAMs have slow, typical and fast views, so no instance needs the
larger derate that a typical-only view would take. Clocks are ideal until the
clock tree is built and propagated after it.

Clock tree limits
-----------------

The built trees are held to the limits below at the slow corner, with
propagated clocks and the derates above. An arrival is the rising edge at a
clock pin, early and late averaged. Clock gates and SRAMs are not counted as
registers. The read registers of an SRAM are those that its data outputs
reach through buffers, inverters and delay cells alone.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Figure
     - Limit (ns)
   * - skew of each clock, latest register arrival less earliest
     - at most 0.25
   * - advance of each SRAM's clock pin on each of its read registers
     - 0.30 to 3.00

The skew limit is the bound that the trees are built to (:doc:`plan`,
section Clock trees). Insertion delay has no limit, because every port
budget counts from the mean register arrival of its clock and moves with it.

The advance is credited in the bank read table (:doc:`plan`, section Read
path), which counts 0.56 ns and leaves 0.74 ns at the largest clock-to-output
of 5.46 ns. The least advance is half of the 0.6 ns that the clock tree stage
aims at, which is also the least gain that the stage accepts when it moves a
branch. At 0.30 ns the read path keeps 0.48 ns at the largest clock-to-output,
and the SRAM inputs need at most 0.3 ns more hold delay than planned, which
hold repair adds. The most advance follows from the SRAM inputs, which keep at
least 2.5 ns of setup at the planned advance (:doc:`plan`, section Input
hold), so their setup is met up to about 3.0 ns. At the fast corner the
advance is a little under half of that at the slow corner, so an advance of
3.0 ns is about 1.3 ns there, below the SRAM's least clock-to-output of
1.85 ns at that corner, and the read registers keep their hold.

Port budgets
------------

A budget is the delay outside the block, counted from the mean clock arrival
at the block's registers. The minimum delay of every port is 0, so hold at a
port register is met inside the block alone. The last column gives the time
left inside the block for a registered port, which is the period less the
setup uncertainty and the budget.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 36 12 14 14

   * - Ports
     - Clock
     - Budget (ns)
     - Inside (ns)
   * - ``mv_*``, ``ip_*``
     - clk_pix
     - 2.3 in
     - 3.95
   * - ``rf_*_valid``, ``rf_*_sof``, ``rf_*_data``
     - clk_pix
     - 3.2 in
     - 3.05
   * - ``rf_*_ready``
     - clk_pix
     - 3.2 out
     - 3.05
   * - ``px_*``
     - clk_pix
     - 2.9 out
     - 3.35
   * - ``ahb_*``
     - clk_fab
     - 5.0 in and out
     - 4.70
   * - ``rst_fab_n``
     - clk_fab
     - 5.0 in
     - 4.70
   * - ``scan_in[0]`` to ``scan_in[14]``, ``scan_out[0]`` to ``scan_out[14]``
     - clk_pix
     - 1.0 in and out
     - 5.25
   * - ``scan_in[15]``, ``scan_out[15]``
     - clk_fab
     - 1.0 in and out
     - 8.70

Inputs are driven by ``sg13g2_buf_4`` and the clock ports by
``sg13g2_buf_8``. Every output drives 20 fF.

The budgets of the streams and of AHB-Lite are the specification's. The
others were chosen as follows.

``rst_fab_n`` is released by the system on ``clk_fab``, from the same kind of
register as the AHB-Lite master's outputs, so it gets their budget of 5.0 ns.
The 4.7 ns that remain cover the buffer tree to the fabric registers and their
recovery check, and removal is held to the hold uncertainty alone.

The scan ports carry no data in the functional mode, because ``scan_en`` is 0,
but the path from the last flop of a chain to its ``scan_out`` pin still
exists and must be constrained. A budget of 1.0 ns asks for no more than a
short buffered route to the west edge. Chains 0 to 14 are clocked by
``clk_pix`` and chain 15 is the fabric chain, so each scan port is timed on
its own chain's clock.

In shift mode every port is under the tester, at 25 MHz, and is timed on
``scan_clock``. A budget of 10.0 ns, a quarter of the period, is given to every
input and output, which leaves about 29.7 ns inside and never binds placement.
The scan clock takes the larger setup uncertainty of the two ports (0.3 ns). ``rst_pix_n`` and
``rst_fab_n`` are timed as inputs there, because the reset synchronizers are
bypassed and the pins reach the registers' recovery and removal checks
directly.

Exceptions
----------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Paths
     - Mode
     - Constraint
   * - ``scan_en``, ``scan_mode``
     - both
     - case analysis, 0 in func and 1 in shift
   * - ``clk_fab`` to ``clk_pix``, ``clk_pix`` to ``clk_fab``
     - func
     - maximum delay 6.45 ns without clock latency, no hold check
   * - ``rst_fab_n`` to ``clk_pix`` registers
     - func
     - maximum delay 10.0 ns without clock latency, no hold check
   * - ``rst_pix_n``
     - func
     - maximum delay 2.0 ns without clock latency, no hold check

No clock groups and no false paths on setup are used, so every crossing keeps
a bound.

The crossings are bounded by the shorter of the two periods. A synchronized
request or acknowledge enables its capturing logic no earlier than one full
destination period after the first synchronizer stage has sampled it, and the
data that it qualifies (the hold register, the returned counters) stands still
from before the request rises until it is acknowledged. A crossing path that
settles within 6.45 ns of its launch is therefore stable wherever it is used,
in either direction. The hold check is dropped because a synchronizer input
can change at any edge by design.

The pixel-domain reset synchronizer also samples ``rst_fab_n``. That path
starts from the pin's 5.0 ns budget on ``clk_fab``, so its bound is one fabric
period. This leaves 5.0 ns for the route from the west edge to the
synchronizer, which a buffered route across the block meets easily.

``rst_pix_n`` is asynchronous and has no outside budget. While ``scan_mode``
is 0 it reaches only the clear pins of the reset synchronizer, which is placed
beside the pin at the notch corner. The bound of 2.0 ns lets the synchronizer
move away from the pin but fails an unbuffered route. Its release is timed in
the synchronizer's own clock domain.

In shift mode both clock trees hang from one tester clock, so no path between
them is a crossing and the mode has no exceptions besides its case analysis.
