Run r3: the RTL-freeze outline routed, with the shift-enable hold-off
=====================================================================

Run r3 is the flow of commits ``843ba63`` to ``a6a5a83`` at 8 threads from synthesis: the shift enable held off in each clock controller,
the outline of 242.784 x 151.740 um, the bump array and grid of run i1 and the uniform density of run p6.
``make signoff`` then ran the sign-off command on it in full (``-j 6``).

Layout
------

.. code-block:: text

   global route, after repair
   corner     setup WNS    setup TNS     hold WNS     hold TNS
   slow             6.1          0.0         24.7          0.0
   fast           447.1          0.0         15.0          0.0

   before the ECO, extracted parasitics
   slow           -23.2        -23.2         13.4          0.0
   fast           466.3          0.0          4.4          0.0

The first detailed route stopped improving at nine "Rect Only" markers, all at the ``dac_clk`` and ``scan_clk`` pins and their first trunk buffers,
from iteration 8 to iteration 53. The trunk rule's 64 nm wire met the 32 nm pins (M6 and M5), which left non-rectangular shapes.
The ports' nets run only about 3 um to their first trunk buffer, so ``flow/detail_route.tcl`` puts them back on the default rule,
and the route ended with no violation at iteration 7. The ECO stage then mended one setup miss (-23.2 ps at ``u_dac.u_regs.rdata_q[28]``)
and seven slew misses, and routed 20 nets again with no violation.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Run r2
     - Run r3
   * - ``ir``
     - 5.52% ``VDD``, 5.75% ``VSS`` (pending)
     - 2.29% ``VDD``, 2.42% ``VSS``, both at ``u_seq_ram``; the pending rows no longer fail
   * - ``gatesim``
     - ``scan`` fails on the final netlist (pending)
     - every run passes on both netlists; the pending row no longer fails
   * - ``goals``
     - 
     - die area 36,840 um2 (at most 36,850)
   * - ``crossings``
     - pass
     - fail: in shift, synchronizers' first stages fed through the scan mux
   * - ``slack``
     - pass (hold +4.5 ps)
     - fail: hold in shift at FF, -10.2 ps from ``adc_data[8]``, 8 endpoints
   * - ``clocks``
     - pass (54.7 ps of slew at TT)
     - fail: 63.7 ps of slew at TT on 5 sinks of ``clknet_leaf_21_clk_apb``
   * - ``exceptions``
     - pass
     - fail: read while ``constraints/shift.sdc`` was being changed, not judged

With the shift enable driven by the controllers, the timer saw SE as a live signal in shift. The stopped flag is 1 throughout shift,
so ``constraints/shift.sdc`` now holds both shift enables at 1, which restores the crossings as in run r2 (a rerun of ``crossings`` passed, 12 of 12).
Hold was still checked from the functional inputs to D pins that select SI in shift, and the inputs are timed from the mean arrival of ``scan_clk``
while the adc tree in shift runs about 60 ps later. Those paths now leave hold, with the reason in the file, and a rerun of the timing checks
on run r3 passed ``slack`` (63 of 63). The APB leaf spanned 77 um after the uniform placement. The ECO stage now splits a clock leaf whose sinks
pass 55 ps at the slow corner, which gave four buffers on run r3 (two APB leaves and one adc leaf). That is run r4.

Not judged on run r3: the own checks and the hand-off views, which ``make signoff`` runs after the sign-off command (stopped when the ECO stage changed).
