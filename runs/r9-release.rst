Run r9: make signoff from a clean checkout, release 1.1
=======================================================

Run r9 is ``make signoff THREADS=6``, run once as one command in a fresh clone of commit ``a23c316`` whose ``build/`` was an empty folder.
It built every stage from the RTL to GDS, ran the sign-off command in full, the project's own checks, the worst paths of each mode,
and the hand-off views with their checks. It started at 08:43 UTC and ended at 12:20 UTC, after 3 h 37 min (13,045 s), with ``make signoff: some part FAILED`` and exit status 2.
Every part passed except the worst-path report (below).
Other runs shared the machine for most of it (run r8's sign-off, CI, the tree-stage runs c8 and the ``--release`` run).
Run r8, ``make signoff THREADS=8`` in the working build at ``b2b6dda`` (the tree-stage bounds without the wide rule on long nets), went ahead of it:
its sign-off run gave ``SIGNOFF PASS varazze_awg: 29 passed`` (setup +18.0 ps, hold +9.2 ps), and its own checks were stopped when their sub-make
began to rebuild the flow for ``a23c316``, which had changed the tree stage under it.

Flow
----

Stage databases were written at these times (UTC): placement 08:54, clock trees 09:05, global route 09:17, detailed route 09:55,
fill and extraction 09:56, ECO clock pass 09:58, ECO repair pass 10:22, final database, GDS and extraction 10:23.
The spares went in at placement (957 cells in 29 groups), and the tree stage made the copies and larger drivers of run c6 and gave the trunk's rule
to the two ``adc_clk`` tree nets that span over 90 um (``clknet_2_0_0_clk_adc``, 126.0 um, and ``clknet_2_1_0_clk_adc``, 97.4 um).

.. code-block:: text

   after the tree stage (placement estimates)
   slow            15.6          0.0         29.6          0.0
   fast           475.2          0.0         16.8          0.0
   after global route and its repair (global-route estimates)
   slow             6.3          0.0         28.8          0.0
   fast           443.8          0.0         15.0          0.0

   hold from the inputs after global route, FF (grt_hold_inputs.txt)
   adc_data[3] -> u_adc.sample[3]    scan_clk   15.16 slack (MET)
   adc_data[7] -> u_adc.sample[7]    scan_clk   16.73 slack (MET)
   adc_data[3] -> u_adc.sample[3]    adc_clk    45.49 slack (MET)

   clock pass, before the ECO, extracted parasitics
   corner     setup WNS    setup TNS     hold WNS     hold TNS
   slow           -35.2        -35.2         15.5          0.0
   fast           467.6          0.0          7.2          0.0
   missed, for the other pass: setup
   nothing missed: the database passes unchanged

   repair pass, before the ECO, extracted parasitics
   missed: setup
   7 new or resized cells, 14 nets routed again
   after the edits, before routing
   slow            18.5          0.0         15.5          0.0
   fast           467.6          0.0          7.2          0.0
   detailed route: 0 violations, 0 untouched nets routed again after DRT-1231

The ECO stage's clock pass found no clock net to mend, so it made no edit and routed nothing. Shift hold from ``adc_data`` was met before routing,
+15.16 ps at FF on global-route estimates, where runs r3 and r4 had missed it by 10.2 ps after routing. One setup endpoint,
``u_dac.u_regs.rdata_q[28]``, read -35.2 ps on the extraction: the repair pass mended it with one threshold-voltage swap, and added six buffers
for the slew margin of 10% that it keeps. Run r8, whose trees lacked the wide rule, read +18.0 ps there, so the routing around the two wide nets is the likely cause.

Worst input slew of the clock nets at the slow corner (``make clock-nets`` and the stage reports):

.. list-table::
   :header-rows: 1

   * - Point
     - Worst leaf
     - Worst tree net
   * - after the tree stage, placement estimates
     - 95.5 ps, ``clock_trunk_dac_1_out`` (a controller net, buffered at global route); clock-tree leaves at most 45 ps
     - 71.1 ps, ``clknet_2_0_0_clk_adc``
   * - after global route, global-route estimates
     - 48.7 ps, ``clknet_leaf_10_clk_adc``
     - 89.5 ps, ``clknet_4_3_0_clk_dac`` (``clknet_2_0_0_clk_adc`` 82.5 ps)
   * - extraction before the ECO stage, and final extraction
     - 44.5 ps, ``clknet_leaf_12_clk_dac``
     - 87.7 ps, ``clknet_2_0_0_clk_adc``

Sign-off
--------

.. code-block:: text

   PASS  slack        63 of 63 items passed, 660 s
   PASS  clocks       27 of 27 items passed, 1359 s
   PASS  ir           2 of 2 items passed, 1527 s
   PASS  gatesim      22 of 22 items passed, 1760 s
   PASS  drc          3 of 3 items passed, 1946 s
   PASS  mutants      2 of 2 items passed, 2315 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS varazze_awg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/varazze_awg.toml --release`` on the same build (from a copy of the checkout beside it, so that the record run could not touch
the checkout's files) printed ``SIGNOFF PASS varazze_awg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r7 (release 1.0)
     - Run r9 (release 1.1)
   * - setup, worst over every mode and corner
     - +15.5 ps (func and capture, SS)
     - +18.4 ps (func and capture, SS)
   * - hold, worst over every mode and corner
     - +5.3 ps (func, shift and capture, FF)
     - +6.8 ps (shift, FF); +10.2 ps in func and capture
   * - static drop ``VDD`` / ``VSS``
     - 2.29% / 2.42%
     - 2.29% / 2.42%
   * - clock slew at the registers, TT
     - 38.0 ps
     - 41.0 ps
   * - power at the workload
     - 48.8 mW
     - 48.8 mW
   * - cells, cell area, wire
     - 102,842, 12,483 um2, 479,395 um
     - 103,617, 12,592 um2, 481,710 um
   * - die area, utilization
     - 36,840 um2, 52.9%
     - 36,840 um2, 53.2%
   * - gate simulation, coverage, mutants
     - 22 of 22; 99.4% and 98.7%; 29 of 30, 16 of 20
     - 22 of 22; 99.4% and 98.7%; 29 of 30, 16 of 20

The record check passed (19 of 19 items) against ``runs/signoff.csv``, which then held run r5's figures. The file was renewed afterwards by
``signoff run --record`` on run r9's build, since cells, cell area and wire moved with the spares.
The clock slew at the registers rose from 38.0 to 41.0 ps (limit 60 ps). In run r7 the ECO stage had split the slowest leaves to 55 ps on extraction;
the tree stage's bound of 45 ps or 45 um on placement estimates leaves the slowest leaf at 44.5 ps at the slow corner.

Own checks
----------

.. code-block:: text

   pass  utilization 53.2% (cells 12706 um2, macros 5155 um2, core less keep-out 33551 um2)
   pass  SLVT share 14.7% (15277 of 103617 cells, limit 35%)
   pass  spare grid 26 of 26 sites, 30.08 x 29.92 um pitch; neighbours at most 0.22 um over the pitch (c3r0 to c4r0), limit 3.0 um
   pass  spare cells 957 in 29 groups (26 grid sites and 3 named)
   PASS dac_clk func slow skew 38.9 ps (limit 80)
   PASS dac_clk func slow insertion 294.6 ps (limit 350)
   PASS adc_clk func slow skew 46.9 ps (limit 80)
   PASS adc_clk func slow insertion 296.5 ps (limit 350)
   PASS adc_clk shift slow insertion 336.6 ps (limit 350)
   PASS dac_clk output registers func slow: 50 registers, 268.9 to 282.5 ps, spread 13.6 ps
   worst leaf net clknet_leaf_12_clk_dac 44.5 ps
   worst tree net clknet_2_0_0_clk_adc 87.7 ps
   own checks: all passed

Every skew and insertion item passed in func, shift and capture at SS and FF; the fast corner read at most 225.3 ps of insertion.
Against run r7 the ``adc_clk`` insertion rose from 291.0 to 296.5 ps in func and from 330.8 to 336.6 ps in shift, and its skew from 38.8 to 46.9 ps.
Run r7's ECO stage had split the slowest adc nets on their extraction, while the tree stage here bounds them on placement estimates,
which read the long nets low, so the latest adc sinks sit a few picoseconds later. The DAC output group tightened from 22.6 to 13.6 ps.

Worst paths
-----------

``make worst-paths`` stopped in run r9 on shift at SS: ``Error: worst_paths.tcl, 253 unparsed launch line: 0.000 224.773 v input external delay``.
The worst shift hold paths now start at input ports, whose external-delay line carries an edge mark that the parser did not expect.
That was the one part of run r9 that failed, so ``make signoff`` ended ``make signoff: some part FAILED``, and ``make worst-paths-cases``,
which follows it in the same step, did not run. The parser was fixed (commit ``95fccae``), and the report was run again on run r9's final
database and extraction, where ``make worst-paths-cases`` then turned down each of its bad inputs:

.. code-block:: text

   mode     corner      setup       hold
   func     SS         18.428     43.582
   shift    SS        385.288     20.004
   capture  SS         18.428     43.582
   func     FF        467.582     10.156
   shift    FF        675.674      6.762
   capture  FF        467.582     10.156

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Three worst paths (slack in ps; cell, wire and skew in ps; dominant part)
   * - func and capture, SS, setup
     - ``u_dac.u_access_rx.addr_q[3]`` to ``u_dac.u_regs.rdata_q[28]``, +18.4 (857.5, 47.1, 23.7; cell);
       band 1 ``u_nco.phase_q[9]`` to ``u_cosine_rom.value[5]``, +31.4 (885.5, 26.9, 9.1; cell);
       band 0 ``u_nco.phase_q[9]`` to ``u_sine_rom.value[6]``, +32.1 (828.9, 38.4, 40.4; cell)
   * - func and capture, SS, hold
     - three scan-input paths between neighbouring flip-flops in band 0's FIR and pilots, +43.6 to +44.2 (cell)
   * - shift, SS, setup
     - ``u_occ_dac.count[1]`` to ``count[3]``, ``count[3]`` to ``functional_stopped``, ``count[1]`` to ``count[2]``, +385.3 to +388.7 (cell)
   * - shift, SS, hold
     - ``scan_in[7]`` to band 1 ``carrier_phase[21]``/SI, +20.0; ``scan_in[12]`` to ``u_adc.u_regs.ki[14]``/SI, +28.6; ``scan_in[6]`` to band 0's FIR, +41.4 (cell)
   * - func and capture, FF, setup
     - band 1 ``entry_coefficients[21]`` into the FIR multiplier, +467.6 and +470.8; band 1 ``phase_q[9]`` to ``value[6]``, +470.1 (cell)
   * - func and capture, FF, hold
     - ``u_plan_ram.rdata_q[3]`` to ``rdata_q[23]``/SI, +10.2; ``u_adc.u_capture.mem_wdata[16]`` to ``u_cap_ram1`` ``wd_in[16]``, +10.4;
       ``u_dac.u_access_rx.wdata_q[14]`` to ``u_plan_ram`` ``wd_in[14]``, +10.5 (cell)
   * - shift, FF, setup
     - the dac controller's count and stopped flag, +675.7 to +677.5 (cell)
   * - shift, FF, hold
     - ``scan_in[14]`` to ``u_adc.u_cordic.y_pipe[109]``/SI, +6.8 (cell 94.9, skew 74.9); ``scan_in[5]`` to band 0's FIR, +8.2 (cell);
       ``scan_in[12]`` to ``u_adc.u_regs.ki[14]``/SI, +9.7 (skew 46.1, dominant)

The dominant part of a path is the largest of its data-path cell delay, its wire delay and its clock skew. Every path above but one is dominated by cell delay.

Hand-off views
--------------

.. code-block:: text

   power: 48.819 mW at the workload (34.819 mW of instances, 14.000 mW of SRAM additions)
   ir: VDD worst drop 16.05 mV (2.29%, limit 3%)
   ir: VSS worst drop 16.97 mV (2.42%, limit 3%)
   pass  DEF pins equal the database (188; 0 missing, 0 extra, 0 different )
   pass  DEF instances equal the database (252144; 0 missing, 0 extra, 0 different )
   pass  DEF nets equal the database (103350; 0 missing, 0 extra, 0 different )
   pass  188 of 188 DEF pins in the LEF with their direction, use, layers and boxes
   pass  every one of 186 pins is routed (0 nets without a route)
   pass  varazze_awg.v equals the sign-off run's final.v (26 ports, 103623 instances, 103162 wires, 0 assigns)
   physical GDS check: 0 failures
   spef SS: 5041188 lines, equal to the sign-off run's SS.spef apart from the date line
   sdc shift FF: worst setup 675.674 ps (sign-off 675.7), hold 6.762 ps (sign-off 6.8); 186 ports within 0.001 ps of the mode SDC; 19 exceptions
   INFO  8148 scan flops in the netlist, 8148 on traced chains
   timing views: every check passed

The Liberty check, late model in setup and early model in hold against flat timing, in ps:

.. code-block:: text

   liberty SS
     ports          count kind    optimism pessimism  most pessimistic
     adc inputs        12 setup      0.000     0.000  adc_data[3]
     adc inputs        12 hold       0.000     0.000  adc_data[6]
     apb inputs        47 setup      0.002     0.002  apb_pwdata[17]
     apb inputs        47 hold       0.000     0.000  apb_penable
     apb outputs       34 setup      0.010     0.021  apb_prdata[22]
     apb outputs       34 hold       0.009     0.000  apb_prdata[25]
     dac outputs       50 setup      0.107     0.210  dac1_i[10]
     dac outputs       50 hold       0.232     0.113  dac0_q[6]
   liberty FF
     dac outputs       50 setup      0.112     0.220  dac1_q[11]
     dac outputs       50 hold       0.221     0.107  dac0_q[6]

Release 1.0's models read up to 22.3 ps optimistic in output hold (run r7). Every bad input of the hand-off checks was turned down.
The layout picture (``runs/final_small.png``) and the drop maps (``runs/r9_ir_VDD.png``, ``runs/r9_ir_VSS.png``) are from this run.

Not run or not checked
----------------------

* ``make signoff`` was run once on ``a23c316``; the commit with the fixed worst-path parser (``95fccae``) has not had a clean ``make signoff``.
* The TT corner is not in the worst-path report, and the Liberty tables were compared with flat timing at 10 fF only.
