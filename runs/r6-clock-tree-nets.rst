Run r6: the adc clock tree's slow nets, and the ECO stage in two passes
======================================================================

Run r6 takes run r3's routed and filled database (``8_fill.odb`` with its extraction) through three versions of the ECO stage on the working build,
each followed by ``final``, GDS and extraction. It answers run r5's one miss, the ``adc_clk`` insertion in shift at the slow corner
(367.1 ps against 350 ps).

r6a: the leaf driver copied instead of a buffer on the leaf (commit ``af358bb``, 6 threads)
--------------------------------------------------------------------------------------------

Run r5's record put the miss on the clock-leaf split, which had put a BUFx16f level in front of seven sinks of ``clknet_leaf_9_clk_adc``.
The split now places a copy of the leaf's driver on the driver's own input net, beside the far loads, so that they keep their level count.
The ECO stage made the same four splits as in run r5, now as copies, with 46 new or resized cells and 93 nets routed again, and 0 router violations.
``signoff run signoff/varazze_awg.toml -j 6`` gave ``SIGNOFF PASS varazze_awg: 29 passed`` (setup +15.5 ps, hold +3.2 ps in shift at FF,
clock slew 38.6 ps at TT, record within its 2%). The own checks were not run on it, except the clock report for shift at the slow corner,
which did not move:

.. code-block:: text

   adc_clk  shift    2382      294.4      367.1       72.7  u_adc.u_goertzel.result_im\[12\]$_DFFE_PP_/CLK
   FAIL adc_clk shift slow insertion 367.1 ps (limit 350)

Diagnosis: the latest sink is not on the split leaf. Its clock path, read back pin by pin at the slow corner in shift, runs through
``clkbuf_3_7__f_clk_adc`` (BUFx12), whose net ``clknet_3_7__leaf_clk_adc`` carries 13 leaf buffers over about 100 um:

.. code-block:: text

   clkbuf_3_7__f_clk_adc/A   BUFx12_ASAP7_75t_SL    235.1  slew  14.5  at (172.6, 85.3)
      driver clkbuf_3_7__f_clk_adc/Y                261.8
   clkbuf_leaf_24_clk_adc/A  BUFx16f_ASAP7_75t_SL   323.3  slew 186.7  at (209.4, 140.1)
      driver clkbuf_leaf_24_clk_adc/Y               361.9
   u_adc.u_goertzel.result_im\[12\]$_DFFE_PP_/CLK   367.1  slew  35.5

The leaf buffer at the far end sees 186.7 ps of slew and takes 38.6 ps. All 279 adc sinks over 340 ps hang below that one net.
Two more nets of the same tree level read 132.8 and 100.1 ps at their slowest buffer; no net of the ``dac_clk`` tree reads over 79 ps.
Run r5's diagnosis was wrong, and the leaf split was not the cause.

r6b: tree nets split too, one pass (commit ``25c97d2``, 8 threads)
------------------------------------------------------------------

Fix: a clock net between tree buffers whose slowest buffer input passes 90 ps at the slow corner is split in the same way, after the leaves.
The ECO stage's report:

.. code-block:: text

   clock tree net clknet_3_7__leaf_clk_adc: 199.5 ps at its slowest buffer
   clock tree net clknet_3_2__leaf_clk_adc: 122.2 ps at its slowest buffer
   clock tree net clknet_3_1__leaf_clk_adc: 100.1 ps at its slowest buffer
   missed: clock_slew hold setup tree_slew
   clock_split_4: copy of clkbuf_3_7__f_clk_adc (BUFx12_ASAP7_75t_SL) for 8 east loads of clknet_3_7__leaf_clk_adc, placed at (217.7, 104.9)
   clock_split_5: copy of clkbuf_3_7__f_clk_adc (BUFx12_ASAP7_75t_SL) for 4 north loads of clknet_3_7__leaf_clk_adc, placed at (207.6, 133.4)
   clock_split_6: copy of clkbuf_3_2__f_clk_adc (BUFx12_ASAP7_75t_SL) for 5 west loads of clknet_3_2__leaf_clk_adc, placed at (45.1, 130.0)
   clock_split_7: copy of clkbuf_3_1__f_clk_adc (BUFx12_ASAP7_75t_SL) for 2 east loads of clknet_3_1__leaf_clk_adc, placed at (216.6, 150.1)
   clock_split_8: copy of clkbuf_3_1__f_clk_adc (BUFx12_ASAP7_75t_SL) for 1 north loads of clknet_3_1__leaf_clk_adc, placed at (157.5, 144.7)
   96 new or resized cells, 180 nets routed again
   after the edits, before routing
   corner     setup WNS    setup TNS     hold WNS     hold TNS
   slow            15.5          0.0         24.4          0.0
   fast           466.3          0.0          5.3          0.0
   detailed route: 0 violations, 0 untouched nets routed again after DRT-1231

The clock report on the final database and its extraction then read, in shift at the slow corner:

.. code-block:: text

   adc_clk  shift    2382      291.9      330.8       38.8  u_adc.u_regs.references\[6\]$_SDFFE_PP0P_/CLK
   PASS adc_clk shift slow skew 38.8 ps (limit 80)
   PASS adc_clk shift slow insertion 330.8 ps (limit 350)

The sign-off command (``-j 6``, stopped by hand after 24 of its check groups had reported) failed on hold:

.. code-block:: text

   FAIL  slack        60 of 63 items passed, 594 s
           fail hold/func/FF: -0.018018 ns (at least 0), u_adc.u_capture.mem1_ce$_SDFF_PP0_/QN to u_cap_ram1.u_mem/ce_in; 23 of 16960 endpoints miss, by 0.1546 ns in all

Diagnosis: the ECO stage timed its repair on the extraction of the database before its edits. The split nets kept their old parasitics,
with pins that had left them, and the new nets had none, so the repair saw no new hold miss. At the fast corner, the flow's timing of
``8_fill.odb`` had the launching register ``u_adc.u_capture.mem1_ce`` clocked at 196.5 ps and the capture memory at 206.3 ps (hold +22.8 ps).
Sign-off of run r6b had them at 146.9 and 196.0 ps (the register now behind ``clock_split_5``, the memory behind ``clock_split_7``),
while the ECO stage's timing after the edits read 135.6 and 158.8 ps (hold +8.1 ps). A one-net parasitic estimate (``est::estimate_parasitic_net``)
on the edited nets crashed OpenROAD with a segmentation fault.

Fix (commits ``a75c0b0`` and ``fb65ba1``): the ECO stage runs in two passes. The clock pass makes the clock edits, routes them and writes
``9_clock.odb``; the flow extracts it in a session of its own; the repair pass reads that database with its extraction and repairs setup, hold,
slew and capacitance. Run r7 is the first run with it (``r7-clean-signoff.rst``).
