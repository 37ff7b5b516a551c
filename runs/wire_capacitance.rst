Wire capacitance on the frozen outline
======================================

The route stage and the repair on the global routes scale the kit's layer
capacitance by 1.79, a ratio taken from one extraction of the routed design
on the old outline (run record "First clean route: tie cells back in the
channels"). It was measured again on the frozen outline, on the routed
design that was signed off (run C, 57b606d), with
``scripts/wire_capacitance.py``. The estimate is each signal
layer's routed length times the capacitance of a minimum-width wire from the
technology LEF, area and both edges, which is what the flow's estimate takes.
The extracted figure is the sum of the nets' total capacitance in each SPEF::

    estimate Metal2: 1.436 m at 0.0930 fF/um, 133.5 pF
    estimate Metal3: 2.230 m at 0.0920 fF/um, 205.2 pF
    estimate Metal4: 1.985 m at 0.0918 fF/um, 182.2 pF
    estimate Metal5: 2.260 m at 0.0888 fF/um, 200.7 pF
    estimate: 721.7 pF of signal wire from the kit's layer values

.. list-table::
   :header-rows: 1

   * - Extraction
     - Wire capacitance (pF)
     - Ratio to the estimate
   * - flow's own (finish stage, the kit's nominal rules)
     - 1,357.6
     - 1.88
   * - sign-off, slow corner (maximum RC)
     - 1,485.6
     - 2.06
   * - sign-off, typical corner
     - 1,326.4
     - 1.84
   * - sign-off, fast corner (minimum RC)
     - 1,167.3
     - 1.62

On layout A of the same outline, with the old RTL, the figures were 1.84
(flow), 2.02 (sign-off slow) and 1.58 (sign-off fast).

The ratio of 1.79 lies between sign-off's fast and slow figures and a little
under its typical one. It is kept: setup at the slow corner is judged with
2.06, so the global-route repair works with about 13% less wire load than
sign-off reads there, and hold at the fast corner with 1.62, about 10% less
than the ratio, so the hold repair sees wires slower than they are. The
signed-off run met both with this ratio (setup +0.4 ns, hold +0.07 ns at the
fast corner). The ratio was not changed because each change of it moves every
repair of the route stage, and no run with another ratio was made. Note that
the ratio counts coupling capacitance as ground capacitance, as the estimate
does.
