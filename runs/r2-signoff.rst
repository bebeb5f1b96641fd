Run r2: routed again with the r1 fixes; sign-off open on two items
==================================================================

Run r2 is ``make gds`` from the clock trees of run c3 at 8 threads, with the flow of commit ``e366f44``:
the controllers' registers get their own clock buffers and ``repair_design`` keeps a 10% slew and capacitance margin at global route.
``signoff run signoff/varazze_awg.toml --record`` then ran on it in full, followed by the project's own checks on ``build/flow/6_final.odb``.

Layout
------

.. code-block:: text

   clock_local_occ_dac drives 14 registers of u_occ_dac
   clock_local_occ_adc drives 13 registers of u_occ_adc

   global route, after repair
   corner     setup WNS    setup TNS     hold WNS     hold TNS
   slow            12.5          0.0         25.0          0.0
   fast           432.6          0.0         15.1          0.0

Detailed route ended with no violation. On the flow's own extraction the fast corner read -1.2 ps of hold, so the ECO stage acted for the first time:

.. code-block:: text

   missed: hold
   2 new or resized cells, 4 nets routed again
   after the edits, before routing
   slow            14.5          0.0         14.2          0.0
   fast           456.0          0.0          7.1          0.0

Its incremental route ended with no violation in about 10 minutes.

Sign-off
--------

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       27 of 27 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   OPEN  ir           fail drop/VDD: 5.5186 % (at most 3), 38.6 mV at u_seq_ram.u_mem (114.338, 149.376)
                      fail drop/VSS: 5.7481 % (at most 3), 40.2 mV at u_cap_ram1.u_mem (240.116, 131.04)
   OPEN  gatesim      fail final/test=scan: fails from seed1, seed2, seed3, ones
   SIGNOFF OPEN varazze_awg (not signed off): 26 passed; open: gatesim, ir

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r1
     - Run r2
   * - setup slack, worst over modes and corners (ps)
     - +21.9
     - +14.5
   * - hold slack, worst over modes and corners (ps)
     - +3.2
     - +4.5
   * - fast-corner slew misses
     - 22 pins
     - 0
   * - clock-pin slew misses at the typical corner
     - 14 pins
     - 0
   * - power (mW)
     - 48.7
     - 48.7
   * - static drop, VDD / VSS (%)
     - 5.52 / 5.75
     - 5.52 / 5.75
   * - wire length (um)
     - 439,872
     - 439,580
   * - cells (taps, fill and decap left out) / SLVT share
     - 103,274 / 15.0%
     - 103,288 / 15.0%

Coverage was 99.4% of lines and 98.7% of branches, and the mutants 28 of 30 and 15 of 20 in control logic.
DRC ran on 80 of the die's 400 windows, and 49,409 markers in 16 rules that stock blocks break too were not judged.
The two open items are listed in ``signoff/pending`` and described in ``r1-routed.rst``.

Own checks
----------

On ``build/flow/6_final.odb`` and its SPEF (``flow/extract.tcl``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flow-check``
     - pass: utilization 51.9% (12,630 um2 of cells, 5,155 um2 of macros, 34,279 um2 of core less keep-out), SLVT 15.0%, 16 chains as planned
   * - ``make clock-check``, slow
     - pass: insertion at most 285.8 ps (``dac_clk``) and 287.3 ps (``adc_clk``) in func and capture, 269.2 and 329.3 ps in shift; skew at most 55.0 ps;
       DAC output registers within 19.6 ps
   * - ``make clock-check``, fast
     - pass: insertion at most 224.9 ps, skew at most 50.8 ps
   * - ``tests/scan``
     - pass: every chain shifts its pattern from func and after a capture
   * - ``tests/occ``, ``tests/fourstate``, ``make flow-check-cases``, ``make clock-check-cases``
     - pass, and each bad case is turned down

``scripts/outline.tcl`` on the same database gives the outline at RTL freeze: 242.784 x 151.740 um, 36,840 um2.

.. image:: final_small.png
