Base with the final revision's layout settings
==============================================

The final revision's layout stages take four settings that the base's do not
(plan, section Revisions): wire estimates from the kit's extraction rules,
repair at ten times the router's price of area with free tracks beside long
late nets, scan chains that keep the flops behind one clock gate together,
and no repair on the global routes. The base kept the settings with which it
was signed off, and had never been laid out with the others. This trial
lays it out with them, to measure what one flow for both revisions would
cost or gain.

Trial
-----

A scratch worktree of ab8e4e2 with ``scan_order`` set to ``gate`` and
``route_repair`` to 0 for both revisions in ``flow/settings.tcl``, built
with ``make finish`` and the final revision's hook file named in
``FLOW_HOOKS`` (4 minutes from synthesis to the GDS). Figures are the
flow's own, at the slow corner for setup and the fast corner for hold, on
the flow's extraction of the routed design.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base as signed off (3774d64)
     - Base with the final revision's settings
   * - utilization, floorplan check
     - 57.8%
     - 58.4%
   * - global route overflow, tracks
     - 2,704
     - 5,005
   * - clock ECO stage, ``clk_pix`` skew
     - 0.217 ns, 29 leaves delayed
     - 0.200 ns, 3 leaves delayed
   * - setup / hold on the routed design, func
     - +0.408 / +0.073 ns
     - +0.261 / −0.091 ns (187 endpoints)
   * - setup / hold after the ECO stage, func
     - +0.408 / +0.073 ns (nothing repaired)
     - +0.261 / +0.035 ns (274 cells added, 183 resized or moved)
   * - cells in the layout, SRAMs included
     - 90,037
     - 82,544
   * - standard-cell area, final stage
     - 1,848,632 um2
     - 1,771,877 um2

With the final revision's settings the base ends with 7,493 fewer cells
and 4.2% less standard-cell area, and its clock trees come out closer, but
it leaves 0.147 ns less setup slack and needs the ECO stage's hold repair,
which ends 0.038 ns tighter at the fast corner. Its global route has almost
twice the overflow. Neither layout was signed off in this trial.

The picture is the trial's placed base, made by ``make image`` in the
trial's worktree:

.. image:: images/base_final_settings_place.png
   :width: 480
   :alt: the placed base with the final revision's settings, scan chains kept within clock gates

Decision
--------

The base keeps its own settings. They leave it more setup and hold margin
and a layout that is signed off and released, and the final revision needs
its settings for its fuller rows (run record "Final revision: estimates
from the extraction rules"). The two revisions' flows therefore still
differ in these four settings, which ``flow/settings.tcl`` keys on the
revision.
