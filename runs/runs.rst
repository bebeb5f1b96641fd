Runs
====

Each row is one run of the flow on the full design at the slow corner (SS, 0.63 V, 100 C) with 5% derates
and the SDC's uncertainties. Placed figures use placement parasitics and ideal clocks.
Run c1 has the first clock trees, and runs r1 and r2 are routed, with slack from the sign-off command on extracted parasitics
over every mode and corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - dac_clk WNS (ps)
     - dac_clk TNS (ns)
     - Hold
     - GR overflow
     - DRC
     - Cell area (um2)
     - Decided
   * - p1
     - placement
     - -419.8
     - -166.5
     - not run
     - not read
     - not run
     - 16,391 (synthesis)
     - first full synthesis at FIR_TAPS 5; multipliers far too slow (`multiplier-timing.rst`)
   * - s1
     - synthesis at 3 and 7 taps
     - 
     - 
     - 
     - 
     - 
     - 15,434 / 17,327
     - FIR_TAPS = 3 (`synth-fir-taps.rst`)
   * - p2
     - placement
     - -344.6
     - -122.7
     - not run
     - not read
     - not run
     - 
     - three-slice multipliers do not help
   * - p3
     - placement
     - -40.9
     - -0.44
     - not run
     - not read
     - not run
     - 
     - two-bit slices with a balanced sum; LVT and RVT only
   * - p4
     - placement
     - +41.3
     - 0
     - not run
     - 0
     - not run
     - 11,917
     - SLVT allowed in the logic (15.4% of cells); utilization 49.8%, 98,702 cells
   * - p5
     - placement
     - +41.3
     - 0
     - not run
     - 0
     - not run
     - 11,918
     - scan_out gated by scan_en; early sign-off passes (`p5-placed.rst`)
   * - c1
     - clock tree, global route on a copy
     - +22.5 (-17.9 at global route)
     - 0
     - +14.4 (fast)
     - 0
     - not run
     - 
     - first trees; adc_clk insertion in shift 430.8 ps over 350 (`c1-cts.rst`)
   * - c2
     - clock tree
     - +22.5
     - 0
     - +14.4 (fast)
     - not read
     - not run
     - 
     - adc controller at its tree's branch point; shift insertion 375.7 ps, still over (`c3-adc-controller.rst`)
   * - c3
     - clock tree
     - +22.5
     - 0
     - +14.4 (fast)
     - not read
     - not run
     - 
     - two buffers a trunk, OR2x6 at the adc root; adc_clk shift insertion 341.3 ps, every clock item passes (`c3-adc-controller.rst`)
   * - r1
     - GDS, full sign-off
     - +21.9 (sign-off, all modes)
     - 0
     - +3.2 (sign-off)
     - 0
     - clean (80 of 400 windows)
     - 12,512
     - first routed design; sign-off fails on structure, electrical, clocks, gatesim and IR drop (`r1-routed.rst`)
   * - r2
     - GDS, full sign-off
     - +14.5 (sign-off, all modes)
     - 0
     - +4.5 (sign-off)
     - 0
     - clean (80 of 400 windows)
     - 12,514
     - controller clock buffers and slew margin; first ECO (one hold buffer); SIGNOFF OPEN on gatesim and IR drop (`r2-signoff.rst`)
   * - i1
     - IR estimates on run r2's databases
     - 
     - 
     - 
     - 
     - 
     - 
     - a 40 um bump array over the whole die; M8 every 5.4 um and M9 every 10.8 um halve the drop at the north-edge memories (`i1-grid.rst`)
   * - p6
     - placement on the RTL-freeze outline, density 0.6 and uniform
     - +42.5 / +48.2
     - 0
     - not run
     - 0
     - not run
     - 11,857 / 11,894
     - uniform density target (`p6-density.rst`)
   * - e1
     - ECO stage on a copy of run r2, forced
     - +14.5 (stage estimate)
     - 0
     - +14.2 (stage estimate)
     - 0
     - 0 router violations
     - 
     - DRT-1231 provoked and recovered; the macro stop turns down three bad inputs (`e1-eco-recovery.rst`)
   * - r3
     - GDS on the RTL-freeze outline, full sign-off
     - +15.5 (sign-off, all modes)
     - 0
     - -10.2 (shift, FF)
     - 0
     - clean (80 of 400 windows)
     - 12,475
     - drop 2.29% and 2.42%, gate-level scan passes; trunk rule off the clock ports' nets; shift fails crossings, hold and clock slew (`r3-frozen-outline.rst`)
   * - r4
     - r3 through the ECO stage again, sign-off without gatesim, DRC and mutants
     - met (sign-off, all modes)
     - 0
     - met (sign-off, all modes)
     - 0
     - not run
     - 
     - clock leaves split, clocks pass; cutting hold from the inputs in shift fails constrained (`r4-clock-leaves.rst`)
   * - r5
     - r3 through the ECO stage of ``875685a``, ``make signoff``
     - +15.5 (sign-off, all modes)
     - 0
     - +3.1 (sign-off, all modes)
     - 0
     - clean (80 of 400 windows)
     - 12,477
     - release 1.0: every design check passes; own checks miss `adc_clk` shift insertion, 367.1 against 350 ps; hand-off views checked (`r5-signoff.rst`)
   * - r6a
     - r3 through the ECO stage of ``af358bb`` (leaf driver copies), sign-off
     - +15.5 (sign-off, all modes)
     - 0
     - +3.2 (sign-off, all modes)
     - 0
     - clean (80 of 400 windows)
     - 12,479
     - SIGNOFF PASS, but `adc_clk` shift insertion still 367.1 ps: the cause is a slow tree net, not the leaf split (`r6-clock-tree-nets.rst`)
   * - r6b
     - r3 through the ECO stage of ``25c97d2`` (tree nets split), sign-off stopped after 24 groups
     - met (sign-off)
     - 0
     - -18.0 (FF, at ``u_cap_ram1``)
     - 0
     - not run
     - 
     - insertion 330.8 ps and skew 38.8 ps in shift; hold repaired on stale parasitics fails, so the ECO stage gets two passes (`r6-clock-tree-nets.rst`)
   * - r7
     - ``make signoff THREADS=11`` in a clean checkout of ``fb65ba1``, from the RTL
     - +15.5 (sign-off, all modes)
     - 0
     - +5.3 (sign-off, all modes)
     - 0
     - clean (80 of 400 windows)
     - 12,483
     - release 1.0: SIGNOFF PASS, own checks all pass (`adc_clk` insertion 330.8 ps in shift), hand-off views checked (`r7-release.rst`)
   * - c4 to c8
     - the tree stage on release 1.0's placed database; c6 and c8 routed to extraction
     - +28.8 (c6, tree stage)
     - 0
     - +12.6 (c6, tree stage, FF)
     - 0
     - not run
     - 
     - the tree stage bounds leaves at 45 ps or 45 um and tree nets at 75 ps, long tree nets take the wide rule; no clock net for the ECO stage in c8 (`c4-tree-stage-bounds.rst`)
   * - r8
     - ``make signoff THREADS=8`` in the working build at ``b2b6dda`` (spares, tree-stage bounds without the wide rule), stopped in the own checks
     - +18.0 (sign-off, all modes)
     - 0
     - +9.2 (sign-off, all modes)
     - 0
     - clean (80 of 400 windows)
     - 12,593
     - SIGNOFF PASS; the ECO stage found nothing to mend; its own checks were stopped when their sub-make began to rebuild the flow for ``a23c316`` (`r9-release.rst`)
   * - r9
     - ``make signoff THREADS=6`` in a clean checkout of ``a23c316``, from the RTL
     - +18.4 (sign-off, all modes)
     - 0
     - +6.8 (sign-off, all modes)
     - 0
     - clean (80 of 400 windows)
     - 12,592
     - first run of release 1.1's flow: SIGNOFF PASS, with ``--release`` too; no clock edit in the ECO stage; own and hand-off checks pass; the worst-path report stopped on an input-port path and was fixed after (`r9-release.rst`)
   * - r10
     - ``make signoff THREADS=12 FLOW_THREADS=6`` in a clean checkout of ``4d89f06``, from the RTL
     - +18.4 (sign-off, all modes)
     - 0
     - +6.8 (sign-off, all modes)
     - 0
     - clean (80 of 400 windows)
     - 12,592
     - release 1.1: every part of ``make signoff`` passed; SIGNOFF PASS, with ``--release`` too; figures equal to run r9's (`r10-release.rst`)
   * - r11
     - the offset-binary ECO (``eco/offset_binary.tcl``) on run r10's database, and its sign-off with ``signoff/varazze_awg_eco1.toml``
     - +18.4 (sign-off, all modes)
     - 0
     - +6.95 (sign-off, all modes)
     - 0 (11 nets routed again)
     - clean (80 of 400 windows)
     - 12,592
     - release 1.2's ECO: 4 spare inverters, no cell added, removed, moved or resized, SIGNOFF PASS with ``--record``; hand-off checks needed the database named (`r11-eco1.rst`)
   * - r12
     - ``make signoff THREADS=8`` in a clean checkout (scripts of ``c036ec4``), from the RTL, with the ECO
     - +18.4 (sign-off, all modes)
     - 0
     - +6.95 (sign-off, all modes)
     - 0 (11 nets routed again)
     - clean (80 of 400 windows)
     - 12,592
     - release 1.2: every part of ``make signoff`` passed; release 1.1's layout equal to run r10's, the ECO's to run r11's; SIGNOFF PASS for both configurations, ``--release`` too (`r12-release.rst`)
   * - r13
     - the flow of release 1.3 (``822d668``) in the working build, and ``signoff run --record`` on it
     - +53.7 (sign-off, all modes)
     - 0
     - +7.9 (sign-off, all modes)
     - 0
     - clean (80 of 400 windows)
     - 12,620
     - release 1.3's layout: keep-out 50.760 um, bridge mend; SIGNOFF PASS, rows of ``runs/signoff.csv`` renewed (`r13-build.rst`)
   * - r14
     - ``make signoff THREADS=8`` in a clean checkout, from the RTL
     - +53.7 (sign-off, all modes)
     - 0
     - +7.9 (sign-off, all modes)
     - 0
     - clean (80 of 400 windows)
     - 12,620
     - release 1.3: every part of ``make signoff`` passed, SIGNOFF PASS (29 passed), DEF equal to run r13's; the ``--release`` run was cut off when the machine was replaced (`r14-release.rst`)
   * - r15
     - ``make signoff THREADS=8`` in a clean checkout of ``53d4612``, from the RTL, and ``signoff run --release``
     - +53.7 (sign-off, all modes)
     - 0
     - +7.9 (sign-off, all modes)
     - 0
     - clean (80 of 400 windows)
     - 12,620
     - release 1.3: every part of ``make signoff`` passed, every recorded figure equal to run r13's; SIGNOFF PASS with ``--release`` (`r15-release.rst`)
