Run r7: make signoff from a clean checkout, release 1.0
=======================================================

Run r7 is ``make signoff THREADS=11``, run once as one command in a fresh clone of commit ``fb65ba1`` whose ``build/`` was an empty folder.
It built every stage from the RTL to GDS (the ECO stage in its two passes), ran the sign-off command in full, the project's own checks,
and the hand-off views with their checks. It started at 23:46 UTC and ended at 02:07 UTC, after 8,494 s (2 h 21 min), with ``make signoff: every part passed`` and exit status 0.

Flow
----

Stage logs ended at these times (UTC): synthesis 23:49, placement 23:57, clock trees 00:07, global route 00:16, detailed route 00:37,
fill and extraction 00:39, ECO clock pass 00:58, ECO repair pass 01:13. The ECO stage's reports:

.. code-block:: text

   clock pass, before the ECO, extracted parasitics
   corner     setup WNS    setup TNS     hold WNS     hold TNS
   slow           -23.2        -23.2         13.4          0.0
   fast           466.3          0.0         -8.1        -27.2
   clock leaf clknet_leaf_21_clk_apb: 68.3 ps at its slowest sink
   clock leaf clknet_leaf_7_clk_apb: 55.7 ps at its slowest sink
   clock leaf clknet_leaf_9_clk_adc: 57.8 ps at its slowest sink
   clock tree net clknet_3_7__leaf_clk_adc: 199.5 ps at its slowest buffer
   clock tree net clknet_3_2__leaf_clk_adc: 122.2 ps at its slowest buffer
   clock tree net clknet_3_1__leaf_clk_adc: 100.1 ps at its slowest buffer
   missed, for the other pass: hold setup
   missed: clock_slew tree_slew
   9 new or resized cells, 19 nets routed again
   detailed route: 0 violations, 0 untouched nets routed again after DRT-1231

   repair pass, before the ECO, extracted parasitics
   corner     setup WNS    setup TNS     hold WNS     hold TNS
   slow           -23.2        -23.2          6.4          0.0
   fast           466.3          0.0        -17.8       -228.4
   clock tree net clknet_1_0__leaf_clk_apb: 95.5 ps at its slowest buffer
   missed, for the other pass: tree_slew
   missed: hold setup
   84 new or resized cells, 165 nets routed again
   after the edits, before routing
   slow            15.5          0.0         24.1          0.0
   fast           466.3          0.0          5.3          0.0
   detailed route: 0 violations, 0 untouched nets routed again after DRT-1231

The clock pass made the same nine splits as run r6b, with the same report lines up to its routing: the flow repeated run r3's database at
8 threads and at 11. On its own extraction the repair pass saw the hold miss at the capture memory that sign-off had found in run r6b
(-17.8 ps here, -18.0 ps there) and repaired it. The APB net ``clknet_1_0__leaf_clk_apb`` reads 95.5 ps after the clock pass, since two copies
of its leaf drivers now hang on it; it is left as it is (the APB clock has no insertion target, and its registers' clock slew passes).

Sign-off
--------

.. code-block:: text

   PASS  slack        63 of 63 items passed, 428 s
   PASS  clocks       27 of 27 items passed, 893 s
   PASS  gatesim      22 of 22 items passed, 956 s
   PASS  ir           2 of 2 items passed, 1179 s
   PASS  drc          3 of 3 items passed, 1229 s
   PASS  routing      6 of 6 items passed, 1332 s
   PASS  mutants      2 of 2 items passed, 1478 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS varazze_awg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r5 (README before this run)
     - Run r7
   * - setup, worst over every mode and corner
     - +15.5 ps
     - +15.5 ps (func and capture, SS)
   * - hold, worst over every mode and corner
     - +3.1 ps (shift, FF)
     - +5.3 ps (func, shift and capture, FF)
   * - static drop ``VDD`` / ``VSS``
     - 2.29% / 2.42%
     - 2.29% / 2.42%, both at ``u_seq_ram``
   * - clock slew at the registers, TT
     - 39.5 ps
     - 38.0 ps
   * - power at the workload
     - 48.9 mW
     - 48.8 mW
   * - cells, cell area, wire
     - 102,778, 12,477 um2, 479,324 um
     - 102,842, 12,483 um2, 479,395 um
   * - die area
     - 36,840 um2
     - 36,840 um2
   * - gate simulation, coverage, mutants
     - 22 of 22; 99.4% and 98.7%; 29 of 30, 16 of 20
     - 22 of 22; 99.4% and 98.7%; 29 of 30, 16 of 20

The record check passed (19 of 19 items): the main figures lie within 2% of ``runs/signoff.csv``, which holds run r5's.
The figures that moved are the ones the ECO stage was changed to move: hold (+3.1 to +5.3 ps) and the adc clock figures below.

Own checks
----------

.. code-block:: text

   pass  utilization 52.9% (cells 12598 um2, macros 5155 um2, core less keep-out 33551 um2)
   pass  SLVT share 14.8% (15267 of 102842 cells, limit 35%)
   PASS adc_clk func slow insertion 291.0 ps (limit 350)
   PASS adc_clk shift slow insertion 330.8 ps (limit 350)
   PASS adc_clk shift slow skew 38.8 ps (limit 80)
   PASS dac_clk func slow insertion 293.3 ps (limit 350)
   PASS dac_clk func slow skew 39.8 ps (limit 80)
   PASS dac_clk output registers func fast: 50 registers, 182.9 to 205.5 ps, spread 22.6 ps
   CHECK PASS   (tests/scan: 16 chains, 1338 cycles three times, after a capture and after func)
   CHECK PASS   (tests/occ, at four clock phases)
   CHECK PASS   (tests/fourstate)
   own checks: all passed

Against run r5, the adc insertion fell from 327.4 to 291.0 ps in func and from 367.1 to 330.8 ps in shift, and the adc skew from 74.9 to
at most 38.8 ps. The dac figures did not move.

Hand-off views
--------------

.. code-block:: text

   power: 48.797 mW at the workload (34.797 mW of instances, 14.000 mW of SRAM additions)
   ir: VDD worst drop 16.05 mV (2.29%, limit 3%)
   ir: VSS worst drop 16.97 mV (2.42%, limit 3%)
   pass  DEF pins equal the database (188; 0 missing, 0 extra, 0 different )
   pass  DEF instances equal the database (252155; 0 missing, 0 extra, 0 different )
   pass  DEF nets equal the database (103503; 0 missing, 0 extra, 0 different )
   pass  188 of 188 DEF pins in the LEF with their direction, use, layers and boxes
   pass  every one of 186 pins is routed (0 nets without a route)
   physical LEF and DEF check: 0 failures
   abstract route check: 0 failures
   physical GDS check: 0 failures
   physical netlist check: 0 failures
   spef SS: 5023490 lines, equal to the sign-off run's SS.spef apart from the date line
   sdc shift FF: worst setup 659.156 ps (sign-off 659.2), hold 5.256 ps (sign-off 5.3); 186 ports within 0.000 ps of the mode SDC; 19 exceptions
   liberty SS: 159 ports compared; input hold within 0.000 ps, input setup within 0.002 ps, output hold model above flat by at most 22.294 ps, output setup within 0.700 ps
   liberty FF: 159 ports compared; input hold within 0.000 ps, input setup within 0.002 ps, output hold model above flat by at most 13.687 ps, output setup within 0.709 ps
   timing views: every check passed
   PASS  every scan flop on a chain (0 of 8148 left over)
   PASS  u_occ_dac at phase 0 ps: pulses at edges 20 (500 ps), 21 (500 ps), protocol 20 and 21
   PASS  VDD map marks 13 of 13 feed points
   make signoff: every part passed

Every bad input of the hand-off checks was turned down, and every good case accepted. The drop maps are ``runs/r7_ir_VDD.png`` and
``runs/r7_ir_VSS.png``, with the 13 feed points of each rail marked.

Release
-------

``signoff run signoff/varazze_awg.toml --release -j 8 --out build/signoff/release`` on the same build printed:

.. code-block:: text

   SIGNOFF PASS varazze_awg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 1,881 s at 8 threads, while the own checks and hand-off views of run r7 ran beside it.

CI (``bash .ci/run``) on a clean clone of ``fb65ba1`` with an empty HOME and ``THREADS=4``: ``ci: 7 passed, 0 failed`` in 1133 s.
