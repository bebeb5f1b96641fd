Run p6: placement density on the RTL-freeze outline
===================================================

The placed picture of run p5 showed dense clusters and empty voids at about 50% utilization, with the placer's
target density at 0.6. Run p6 placed the netlist of commit ``843ba63`` on the RTL-freeze outline (242.784 x 151.740 um,
grid of run i1) twice, with the target at 0.6 and with the uniform target, which equals the utilization (0.47 here),
and judged the two at placement by timing and by the estimated drop of the cells.
Both ran global placement at 4 threads, then ``flow/place.tcl`` and ``flow/report_place.tcl``.
The drop is the estimate of ``scripts/ir_estimate.tcl`` with the cells' power from the slow corner at an input activity of 0.1
and the bump array of the integration notes.

.. list-table::
   :header-rows: 1

   * - Figure
     - density 0.6
     - uniform (0.47)
   * - ``dac_clk`` WNS, placement parasitics (ps)
     - +42.5
     - +48.2
   * - ``adc_clk`` and ``scan_clk`` WNS (ps)
     - +770.4, +1116.5
     - +746.4, +1029.8
   * - half-perimeter wire length (relative)
     - 1.00
     - 1.12
   * - global-route demand, overflow
     - 15.8%, none
     - 17.7%, none
   * - cells' drop on ``VDD``: median, 99th percentile, worst (mV)
     - 2.20, 4.82, 5.71
     - 2.22, 4.70, 5.51
   * - 20 um bins' mean drop on ``VDD``: 90th percentile (mV)
     - 4.14
     - 3.76
   * - utilization (specification's definition)
     - 50.7%
     - 50.8%

The uniform target spreads the cells over the whole free area, as the picture (``runs/place_small.png``) shows,
and evens the power density, so the cells' drop falls. Timing did not suffer, so ``flow/global_place.tcl`` now uses it.
The drop at the memories is the same in both, since it is set by the grid.
