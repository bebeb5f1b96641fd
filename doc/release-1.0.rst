Varazze-AWG release 1.0
=======================

Release 1.0 is ``varazze_awg`` at commit ``fb65ba1``: the RTL of the freeze with the shift-enable hold-off, laid out on the outline fixed at RTL freeze
(242.784 x 151.740 um) and signed off as run r7. Run r7 is ``make signoff THREADS=11`` run once in a clean checkout of this commit with an empty
build folder: every stage from the RTL to GDS, the sign-off command in full, the project's own checks and the hand-off views with their checks,
2 h 21 min (8,494 s), ending ``make signoff: every part passed``. ``signoff run signoff/varazze_awg.toml --release`` on that build printed
``SIGNOFF PASS varazze_awg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.
Every target of the project's own checks is met. CI (``bash .ci/run``) passed on a clean clone of this commit with an empty HOME (7 passed, 0 failed).
An earlier candidate, commit ``c052f28`` (run r5), missed the ``adc_clk`` insertion in shift (367.1 ps against 350 ps) and is superseded.

The RTL was frozen at commit ``3f0f516``. It changed once after the freeze, in ``843ba63``, where each clock controller was made to hold its domain's
shift enable off until it has stopped the functional clock, because the bench run ``scan`` failed on the final netlist of run r2 (design review, T1).
The outline fixed at the freeze, 242.784 x 151.740 um (36,840 um2), is laid out from run r3 on.

The block
---------

``varazze_awg`` is the digital generator of a two-band arbitrary waveform generator in ASAP7, one flat block.
A sequencer plays stored segments in both bands in lockstep. Each band filters four complex samples a word through a three-tap symmetric crossover FIR,
rotates them by an NCO and a tracking correction, adds two pilot tones and drives a 12-bit I and Q DAC word and a marker at 1 GS/s on ``dac_clk`` (1.0 GHz).
A loopback estimator on ``adc_clk`` (500 MHz) measures the four pilots with a Goertzel bank and a CORDIC and corrects each band's frequency through a PI loop.
Control is APB3 on ``apb_clk`` (100 MHz). Scan uses 16 chains with an on-chip clock controller in each fast domain.
The specification, the interface manual, the test protocol and the integration notes describe it in full.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - outline
     - 242.784 x 151.740 um, 36,840 um2, 52.9% utilization, PLL keep-out 50.5 um square
     - r7
   * - cells
     - 95,796 synthesized, 102,842 placed and routed, 14.8% SLVT
     - r7
   * - clocks
     - ``dac_clk`` 1.0 GHz, ``adc_clk`` 500 MHz, ``apb_clk`` and ``scan_clk`` 100 MHz
     -
   * - setup and hold, worst over func, shift and capture at SS, TT and FF
     - +15.5 ps and +5.3 ps
     - r7
   * - clock insertion, controller included, slow corner
     - ``dac_clk`` 293.3 ps; ``adc_clk`` 291.0 ps in func, 330.8 ps in shift (target 350 ps)
     - r7
   * - clock skew per fast domain
     - at most 39.8 ps (target 80 ps)
     - r7
   * - static IR drop with the required bump array
     - 2.29% ``VDD``, 2.42% ``VSS`` (limit 3%)
     - r7
   * - power at the workload, TT
     - 48.8 mW, of which the SRAMs are an estimated 28.2 mW
     - r7
   * - throughput and tracking latency
     - one sample per band per ``dac_clk`` cycle; 57.25 ns against 76 ns
     - r7
   * - scan
     - 16 chains (10 x 514, 4 x 474, 1 x 475, 1 x 637), 637 shift cycles a load
     - r7
   * - verification
     - 11 bench runs on the RTL and both netlists, 99.4% of lines and 98.7% of branches, 29 of 30 mutants caught
     - r7

Views
-----

``make handoff`` builds the views from the final database, and ``make handoff-check`` checks each one (run r7's record, Hand-off views):
the GDS with the SRAMs as references, the DEF, a LEF abstract, netlists with and without physical cells, SPEF at SS and FF,
an SDC for each mode and corner, Liberty models of func at SS and FF, the scan chains and the test protocol in machine-readable form,
and the power and IR reports with the drop maps.

Known weaknesses
----------------

* The ``adc_clk`` insertion in shift, 330.8 ps, leaves 19.2 ps to the project's 350 ps target. It rests on the ECO stage's split of three slow
  nets of the adc tree, whose thresholds were set on one run (specification, Known weaknesses).
* Hold inside the block is +5.3 ps at FF. Flat timing at a chip top can read a block's internal hold a few picoseconds worse than the block
  alone, so the chip top should include the block's internal paths in its hold timing (integration notes, Not signed off).
* The SRAMs have no layout, a typical-only timing view and no workload power model, so DRC and LVS inside them are the chip top's, and the figures
  that rest on them are estimates.
* A joint rise of ``scan_mode`` and ``scan_en`` relies on a tester rule for the APB domain (design review T3), which no test covers.
* The Liberty models carry no OCV derate and read optimistic hold at the outputs; no TT, shift or capture model is delivered.
* The specification lists every weakness found (Known weaknesses), including the mutants that survive with their arguments.

Rebuilding
----------

The repository holds no netlist, database, GDS or SPEF. ``make signoff`` builds every stage from the RTL to GDS, runs the sign-off command,
the project's own checks and the hand-off views with their checks. It needs the tools listed in the README and the ASAP7 platform of
OpenROAD-flow-scripts. Each stage reruns only when the content of its inputs changes, and the flow repeats exactly at a fixed thread count.
Release 1.0's run r7 was ``make signoff THREADS=11`` in a clean checkout with an empty build folder, and took 2 h 21 min (8,494 s).
