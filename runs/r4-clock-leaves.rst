Run r4: clock leaves split in the ECO stage
===========================================

Run r4 is run r3's routed database taken through the ECO stage of commit ``b744000``, then ``final``, GDS and the sign-off command (``-j 4``),
with the shift constraints of commit ``233ba8c``. The ECO stage found three clock leaves whose sinks passed 55 ps of slew at the slow corner
on the flow's own extraction, and split each of them:

.. code-block:: text

   clock leaf clknet_leaf_21_clk_apb: 68.3 ps at its slowest sink
   clock leaf clknet_leaf_7_clk_apb: 55.7 ps at its slowest sink
   clock leaf clknet_leaf_9_clk_adc: 57.8 ps at its slowest sink
   missed: clock_slew setup
   clock_split_0: 5 east loads of clknet_leaf_21_clk_apb, placed at (118.2, 128.6)
   clock_split_1: 11 east loads of clknet_leaf_7_clk_apb, placed at (133.6, 149.8)
   clock_split_2: 15 west loads of clknet_leaf_7_clk_apb, placed at (61.4, 146.0)
   clock_split_3: 7 east loads of clknet_leaf_9_clk_adc, placed at (109.7, 134.5)
   14 new or resized cells, 27 nets routed again
   detailed route: 0 violations, 0 untouched nets routed again after DRT-1231

.. list-table::
   :header-rows: 1

   * - Check
     - Run r3
     - Run r4
   * - ``clocks``
     - fail: 63.7 ps of slew at TT (5 sinks)
     - pass, 27 of 27
   * - ``slack``
     - fail: hold in shift at FF, -10.2 ps from ``adc_data``
     - pass, 63 of 63, with hold from the functional inputs to D pins cut in shift
   * - ``crossings``
     - fail in shift
     - pass, 12 of 12
   * - ``constrained``
     - not judged
     - fail: 59 ports timed for setup with hold cut in shift
   * - ``exceptions``
     - not judged
     - fail: the two cuts had no reason that the command accepts
   * - ``ir``, ``routing``, ``lvs``, ``equiv``, ``bench``, ``coverage``, ``rtl``, ``power``, ``macros``
     - pass
     - pass

Cutting hold from the functional inputs in shift was the wrong fix: sign-off keeps a port's hold check wherever its setup is timed.
The cause is that the flow's constraints time ``adc_data`` and the APB inputs against their functional clocks only, while in shift they are
counted from the mean arrival of ``scan_clk``, about 60 ps ahead of the adc tree. The ECO stage now adds those shift budgets before its repair,
and the cuts are gone (run r5). The run was stopped before gate simulation, DRC, mutants and the goals were judged.
