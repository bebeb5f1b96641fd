Runs c2 and c3: the adc_clk controller at its tree's branch point
=================================================================

Both runs are ``make cts`` into ``build/flow`` at 8 threads, from synthesis (c2) and from placement (c3),
with the same RTL and constraints as run c1. Figures use placement parasitics with clock wires estimated on M5 and M6;
insertion and skew come from ``make clock-check`` (``scripts/clock_report.tcl``).

Diagnosis after run c1
----------------------

Run c1 missed ``adc_clk`` insertion in shift (430.8 ps against 350). Its ``adc_clk`` controller stood at the ``adc_clk`` pin on the east edge,
but the placed ``adc_clk`` registers spread from x = 23 to 243 um around a centre at (160, 99) um (run p5),
so the tree already spanned the die, and in shift ``scan_clk`` first came about 200 um from the north-centre pin to the controller.

Run c2: the controller moved
----------------------------

``flow/floorplan.tcl`` puts the adc controller at the centre of its registers, (159, 99) um, and ``flow/cts.tcl`` feeds it by
buffer chains on the trunk non-default rule from the ``adc_clk`` pin (about 100 um) and from the ``scan_clk`` pin (about 120 um),
a buffer every 50 um. The slow-corner trace of the latest sink in shift, ``u_cap_ram1.u_mem/clk``:

.. code-block:: text

   u_occ_adc.u_clock_or.u_or/Y            172.9   (159,99)  OR2x2_ASAP7_75t_SL
   clock_trunk_adc_0/Y                    196.7   (161,99)  BUFx12_ASAP7_75t_SL
   clkbuf_0_clock_trunk_adc_0_out/Y       227.6   (132,104)
   clkbuf_1_1_0_clock_trunk_adc_0_out/Y   255.4   (167,105)
   clkbuf_3_7_0_clock_trunk_adc_0_out/Y   287.5   (174,122)
   clkbuf_u_cap_ram1.u_mem/A              326.1   (233,152)
   u_cap_ram1.u_mem/clk                   375.7

Shift insertion fell to 375.7 ps, still over; the latest registers came at 368.7 ps. The chain to the controller's output took 173 ps,
and a buffer behind the OR gate another 24 ps ahead of the tree's own root.

Run c3: fewer stages ahead of the tree
--------------------------------------

The chains take a buffer every 80 um (two on each trunk), the adc controller's OR gate is an OR2x6 that drives the tree's root directly,
and each SRAM's own clock buffer joins the register-leaf feed whose driver is nearest (for ``u_cap_ram1`` that is still the same one, 89 um away).

.. list-table::
   :header-rows: 1

   * - Domain, mode, corner
     - c1 insertion (ps)
     - c2 insertion (ps)
     - c3 insertion (ps)
     - c3 skew (ps)
   * - dac_clk func, slow
     - 321.8
     - 321.8
     - 321.8
     - 31.3
   * - adc_clk func, slow
     - 305.9
     - 337.7
     - 304.3
     - 55.7
   * - dac_clk shift, slow
     - 286.9
     - 285.7
     - 285.7
     - 31.3
   * - adc_clk shift, slow
     - 430.8
     - 375.7
     - 341.3
     - 55.7
   * - adc_clk shift, fast
     - 292.5
     - 250.8
     - 228.3
     - 49.5

Capture takes the functional path and reads as func. Every item passes in run c3, with 8.7 ps to spare on ``adc_clk`` in shift
at placement parasitics; the routed design decides. Slack after the tree in run c3 (``build/flow/reports/cts.txt``):

.. code-block:: text

   corner     setup WNS    setup TNS     hold WNS     hold TNS
   slow            22.5          0.0         24.5          0.0
   fast           450.9          0.0         14.4          0.0
   cells 103232, SLVT 15533 (15.0%), clock buffers 326
