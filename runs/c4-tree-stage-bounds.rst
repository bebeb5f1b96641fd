Runs c4 to c8: slow clock nets mended in the tree stage
========================================================

In run r7 the ECO stage's clock pass split three ``adc_clk`` tree nets that read 100.1 to 199.5 ps at a buffer's input and three leaves over 55 ps,
and detail-routed the whole block to do it. These runs move that work into the tree stage, so that the trees leave it clean.
Each takes the placed database of the working build (``5_place.odb`` of release 1.0, no spares yet) through ``flow/cts.tcl`` with the shift
and capture port budgets already in the flow's constraints. Figures are at the slow corner on placement estimates unless stated.
The insertion and skew are read by ``scripts/clock_report.tcl`` on ``6_cts.odb``, where run r7's trees read 336.2 ps (``adc_clk``, func)
and 371.6 ps (``adc_clk``, shift) before its ECO stage.

Causes read on run r7
---------------------

``scripts/clock_nets.tcl`` on run r7's databases gave each clock net's worst input slew after the tree stage and on the extraction before the ECO stage.
The three leaves that extraction read over 55 ps had their farthest sink 51 to 62 um from the driver, although the tree builder's
clustering diameter is 50 um, and extraction read leaves 0.8 to 1.6 times their placement estimate. The tree nets read 1.0 to 1.2 times theirs.

.. code-block:: text

   net                          kind  loads  placement  extracted  farthest load
   clknet_3_7__leaf_clk_adc     tree     13      162.1      199.5   99.9 um
   clknet_3_2__leaf_clk_adc     tree      7      111.1      122.2   99.7 um
   clknet_3_1__leaf_clk_adc     tree     12       97.4      100.1  118.5 um
   clknet_leaf_21_clk_apb       leaf     14       42.9       68.3   51.2 um
   clknet_leaf_7_clk_apb        leaf     31       71.6       55.7   61.9 um
   clknet_leaf_9_clk_adc        leaf     30       47.4       57.8   51.7 um

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Tree-stage rule
     - Result
   * - c4
     - leaf over 45 ps or 45 um, tree net over 75 ps or 90 um, split by driver copies
     - The reach counted from the SRAMs' origins, so the four SRAM clock nets were split and their copies stood at the macros' corners:
       ``dac_clk`` skew 103.1 ps and insertion 388.7 ps, latest sink ``u_seg_ram0``. Discarded.
   * - c5
     - as c4, with the reach taken between pins
     - The 90 um reach bound on tree nets split the long upper ``adc_clk`` nets, and their copies lengthened the nets above
       (``clknet_1_0_0_clk_adc`` 94.9 ps at 128 um). Stopped by hand after its second round. A second run without the reach bound on tree nets
       and without splitting nets of one load was stopped by an edit of the script while it ran. Its second round showed copies whose nets
       stayed slow with every load within 8 um (``clkbuf_split_10_net`` 81.5 ps), from the slew at their inputs.
   * - c6
     - leaf over 45 ps or 45 um, tree net over 75 ps (no reach bound), and a slow tree net's BUFx12 driver becomes a BUFx16f
     - After the tree stage no tree net over 71.5 ps, setup +28.8 ps, hold +12.6 ps at FF. Skew 41.2 ps (``dac_clk``) and 44.4 ps (``adc_clk``);
       insertion 323.1 ps (``dac_clk``, func) and 346.8 ps (``adc_clk``, shift). Routed on: at global route the worst tree net read 99.7 ps on
       global-route estimates, and on the extraction of the routed design every leaf read at most 42.0 ps and every tree net at most 77.2 ps but one,
       ``clknet_2_0_0_clk_adc`` (4 loads over 126 um), at 90.7 ps against its placement estimate of 71.1 ps. The ECO stage would have split it.
   * - c7
     - as c6 with the tree bound at 65 ps
     - 53 copies and 8 larger drivers. The copies loaded the ``dac_clk`` root (107.7 ps at its loads), ``dac_clk`` skew rose to 69.1 ps
       and ``adc_clk`` shift insertion to 354.4 ps. Discarded.
   * - c8
     - c6 with the trunk's double-width rule on the two tree nets that span over 90 um
     - On the extraction of the routed design ``clknet_2_0_0_clk_adc`` read 83.4 ps (90.7 in run c6) and ``clknet_2_1_0_clk_adc`` 48.5 ps (50.7);
       the worst leaf read 45.6 ps. The ECO stage's clock pass found nothing to mend and wrote the database unchanged.
       Before the ECO stage, setup was +29.8 ps at SS and hold +6.2 ps at FF.

Run c6's rule is in ``flow/cts.tcl`` (commit ``b2b6dda``) and run c8's wide rule on long nets followed (commit ``a23c316``).
Run c8 applied the rule to run c6's ``6_cts.odb`` by a scratch script equal to the committed loop, then ran global route, detailed route, fill and extraction.
The ECO stage keeps its check (55 ps at a leaf, 90 ps in the tree, on extracted parasitics) and reports what it would split.
