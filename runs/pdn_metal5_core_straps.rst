Metal5 straps in the logic band
===============================

The first grid had Metal5 straps east to west over the whole core (2.2 um
wide, 75.6 um pitch) beside the Metal1 rails and the TopMetal1 straps. The
grid generator could not connect the rails in the regions between the SRAM
columns and stopped::

    power grid: a channel on Metal1 from (30.24, 60.26) to (900.96, 75.82) left without VSS
    [ERROR PDN-0179] Unable to repair all channels.

It listed 85 such channels, all on VSS, spread over the logic band, the gaps
of the south leg and the strip below the west column. Metal5 runs parallel to the rails, so it adds no via to
them, and the stacked vias from Metal1 to TopMetal1 are what feed the rails in
either case.

The core grid now has Metal1 rails and TopMetal1 straps (5.0 um, 100 um pitch)
joined by stacked vias. Metal5 straps (2.2 um, 20.16 um pitch) are drawn only
over the SRAMs, where they cross the macros' Metal4 supply pins and meet the
TopMetal1 straps. The grid then builds without warnings.

.. list-table::
   :header-rows: 1

   * - Grid
     - Result
   * - Metal1, Metal5 and TopMetal1 in the core
     - PDN-0179, 85 channels left
   * - Metal1 and TopMetal1 in the core, Metal5 over the SRAMs
     - built, no warnings

The static drop of this grid has not been analysed yet, so the strap widths
and pitches are a first estimate.
