Run r10: make signoff from a clean checkout, release 1.1
========================================================

Run r10 is ``make signoff THREADS=12 FLOW_THREADS=6``, run once as one command in a fresh clone of commit ``4d89f06`` whose ``build/``
was an empty folder (a link to an empty folder under ``/var/cache``), on a newly set up machine of the same kind as run r9's.
It built every stage from the RTL to GDS, ran the sign-off command in full, the project's own checks, the worst paths of each mode
with their bad inputs, and the hand-off views with their checks. It started at 14:03 UTC and ended at 17:05 UTC, after 3 h 2 min (10,915 s),
with ``make signoff: every part passed``. No other run shared the machine, apart from CI on ``4d89f06`` (THREADS=4,
17 minutes, 7 passed, 0 failed) during synthesis, placement and the tree stage, and the ``--release`` run (below) during the hand-off views.

``4d89f06`` has the flow, the constraints and the hand-off scripts of ``a23c316`` (run r9), the worst-path parser fixed in ``95fccae``, and
documents. The flow ran at six threads as in run r9 (``FLOW_THREADS=6``); the sign-off command ran with ``-j 12``.

Flow
----

Stage databases were written at these times (UTC): floorplan 14:05, placement 14:13, clock trees 14:23, global route 14:32,
detailed route 15:09, fill and extraction 15:11, ECO clock pass 15:13, ECO repair pass 15:36, final database, GDS and extraction 15:38.
Every stage report equals run r9's, line for line where run r9's record quotes it:

.. code-block:: text

   after the tree stage (placement estimates)
   slow            15.6          0.0         29.6          0.0
   fast           475.2          0.0         16.8          0.0
   cells 103541, SLVT 15266 (14.7%), clock buffers 352
   after global route and its repair (global-route estimates)
   slow             6.3          0.0         28.8          0.0
   fast           443.8          0.0         15.0          0.0
   cells 103611, SLVT 15273 (14.7%), clock buffers 352

   hold from the inputs after global route, FF (grt_hold_inputs.txt)
   adc_data[3] -> u_adc.sample[3]    scan_clk   15.16 slack (MET)
   adc_data[7] -> u_adc.sample[7]    scan_clk   16.73 slack (MET)

   clock pass, before the ECO, extracted parasitics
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

   clock nets, 6_final.odb, extracted, 6_final.spef: worst input slew over the loaded corners
   worst leaf net clknet_leaf_12_clk_dac 44.5 ps
   worst tree net clknet_2_0_0_clk_adc 87.7 ps

The ECO stage's clock pass again made no edit, and its repair pass mended the one setup endpoint of run r9 (``u_dac.u_regs.rdata_q[28]``)
in the same way. The flow repeats at a fixed thread count; the two layouts were not compared file to file (run r9's build was on another machine), but wire length, cell counts and the layout picture are equal.

Sign-off
--------

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1014 s
   PASS  gatesim      22 of 22 items passed, 1014 s
   PASS  drc          3 of 3 items passed, 1126 s
   PASS  ir           2 of 2 items passed, 1155 s
   PASS  rtl          7 of 7 items passed, 1184 s
   PASS  mutants      2 of 2 items passed, 1356 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS varazze_awg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/varazze_awg.toml --release -j 10 --out build/signoff/release``, from a copy of the clone on the same build folder
(so that it could not touch the clone's files), printed the same line in 26 min 51 s, with ``"release": true`` and nothing in ``not_run`` in its report.
The record check passed against ``runs/signoff.csv`` (renewed from run r9): every one of its 17 figures is equal in run r10
(setup slack 0.018428 ns, hold slack 0.006762 ns, power 48.8187 mW, cell area 12,591.6 um2, wire 481,710 um, 95,796 synthesised cells),
so the record was not renewed. The clock slew at the registers is 40.98 ps at TT and the static drop 2.42% (``VSS``), as in run r9.

Own checks and worst paths
--------------------------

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
   own checks: all passed
   worst paths func SS: setup 18.428 ps, hold 43.582 ps
   worst paths shift SS: setup 385.288 ps, hold 20.004 ps
   worst paths capture SS: setup 18.428 ps, hold 43.582 ps
   worst paths func FF: setup 467.582 ps, hold 10.156 ps
   worst paths shift FF: setup 675.674 ps, hold 6.762 ps
   worst paths capture FF: setup 467.582 ps, hold 10.156 ps
   worst_paths_bad: every expected failure was caught

The three worst setup and hold paths of each mode at SS and FF are those listed in run r9's record (``r9-release.rst``, Worst paths),
which were read from the same database after the parser fix; in run r10 ``make worst-paths`` and ``make worst-paths-cases`` ran as part of ``make signoff``.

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

   liberty SS
     ports          count kind    optimism pessimism  most pessimistic
     dac outputs       50 setup      0.107     0.210  dac1_i[10]
     dac outputs       50 hold       0.232     0.113  dac0_q[6]
   liberty FF
     dac outputs       50 setup      0.112     0.220  dac1_q[11]
     dac outputs       50 hold       0.221     0.107  dac0_q[6]

Every Liberty row, at the inputs and the APB outputs too, equals run r9's (``r9-release.rst``, Hand-off views).
Every bad input of the hand-off checks was turned down.

``make final-picture`` on run r10's final database wrote a layout picture whose SHA-256 equals that of ``runs/final_small.png``, and the
hand-off drop maps of run r10 (``build/handoff/ir/varazze_awg.VDD.drop.png`` and ``VSS``) equal ``runs/r9_ir_VDD.png`` and ``runs/r9_ir_VSS.png``
byte for byte, so those committed pictures are the release run's too and were not copied again.

Not run or not checked
----------------------

* Run r10 ran at one thread count for the flow (six); a run at another count routes differently and has not been signed off.
* The TT corner is not in the worst-path report, and the Liberty tables were compared with flat timing at 10 fF only.
