Varazze-AWG release 1.1
=======================

Release 1.1 is ``varazze_awg`` at commit ``4d89f06``: the RTL of release 1.0 (the freeze at ``3f0f516`` with the shift-enable hold-off of ``843ba63``),
laid out on the same outline (242.784 x 151.740 um) by a changed flow, and signed off as run r10. Run r10 is ``make signoff THREADS=12 FLOW_THREADS=6``
run once in a clean checkout of this commit with an empty build folder: every stage from the RTL to GDS at six threads, the sign-off command in full,
the project's own checks, the worst paths of each mode and the hand-off views with their checks, in 3 h 2 min (10,915 s), ending ``make signoff: every part passed``.
Its sign-off run and ``signoff run signoff/varazze_awg.toml --release`` on that build each printed
``SIGNOFF PASS varazze_awg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.
The flow of release 1.1 was first run clean on commit ``a23c316`` (run r9, ``make signoff THREADS=6``), whose run ended ``make signoff: some part FAILED``
because the worst-path report stopped on a shift hold path that starts at an input port. Every other part of run r9 passed.
``4d89f06`` is ``a23c316`` with that parser fixed (``95fccae``)
and with documents; run r10 gave run r9's sign-off figures and the stage, own-check, worst-path and hand-off results that run r9's record quotes,
each equal, so the figures below are those of both runs. The layout picture was equal byte for byte as well, since the flow repeats at a fixed
thread count, but the two layouts were not compared file to file.
Release 1.0 (commit ``fb65ba1``, run r7) stays as it was released (release notes 1.0).

The sign-off record ``runs/signoff.csv`` was renewed by ``signoff run --record`` on the build of run r9, because cells, cell area and wire grew
with the spares and setup and hold moved. It held run r5's figures before. Run r10 gave every recorded figure equal, so the record was not renewed again.
CI (``bash .ci/run``) passed on a clean clone of ``4d89f06`` with an empty HOME, with 7 passed and 0 failed in 17 minutes (``THREADS=4``).
Once, on a loaded machine, a CI attempt on an earlier commit failed its function step when the sign-off command could not start one mutant bench
(``Text file busy``). The next attempt passed.

Changes since release 1.0
-------------------------

Each change answers a finding of the review of release 1.0 (design review, Review of release 1.0). None changes the RTL.

.. list-table::
   :header-rows: 1

   * - Change
     - Why
   * - The tree stage bounds every clock net of the built tree: a leaf at 45 ps or 45 um to its farthest sink, a tree net at 75 ps, both on placement
       estimates at the slow corner, by copies of the driver for far loads and a BUFx16f for a slow tree net's BUFx12. Tree nets longer than 90 um
       take the trunk's double-width rule (specification, Clock trees). The bounds were tried on runs c4 to c8.
     - In release 1.0 the ECO stage split three ``adc_clk`` tree nets of 100.1 to 199.5 ps and three leaves over 55 ps after routing,
       and detail-routed the whole block to do it, on timing that no longer fitted the edited nets.
   * - The flow's constraints give the functional ports their budgets against ``scan_clk``, as the shift and capture constraints do,
       and the ECO stage reads only the committed constraints.
     - Placement, the tree stage and global-route repair never saw shift hold from ``adc_data``, which missed by 10.2 ps at FF after routing (runs r3 and r4).
   * - Each Liberty corner has a late and an early model, for ``read_liberty -max`` and ``-min``. Clock-to-output tables are timed flat at 13 loads,
       and the check allows no port to read more than 0.5 ps optimistic.
     - Release 1.0's models gave output hold the late clock-to-output delay, up to 22.3 ps optimistic, and asked the chip top to subtract it.
   * - 957 spare cells in 29 groups, made after global placement (specification and integration notes, Spare cells).
     - A fix after tape-out would otherwise need new base layers.
   * - ``make worst-paths`` lists the three worst setup and hold paths of each mode at SS and FF, and ``make clock-nets`` the slew of every clock net.
     - The release record now shows what limits the slack and the clock trees.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run r7)
     - Release 1.1 (runs r9 and r10)
   * - outline, utilization
     - 242.784 x 151.740 um, 52.9%
     - 242.784 x 151.740 um, 53.2% with the spares
   * - cells placed and routed, SLVT share
     - 102,842, 14.8%
     - 103,617 (957 spares), 14.7%
   * - setup and hold, worst over func, shift and capture at SS, TT and FF
     - +15.5 ps and +5.3 ps
     - +18.4 ps and +6.8 ps
   * - clock insertion, controller included, slow corner
     - ``dac_clk`` 293.3 ps; ``adc_clk`` 291.0 ps in func, 330.8 ps in shift
     - ``dac_clk`` 294.6 ps; ``adc_clk`` 296.5 ps in func, 336.6 ps in shift (target 350 ps)
   * - clock skew per fast domain
     - at most 39.8 ps
     - 38.9 ps (``dac_clk``) and 46.9 ps (``adc_clk``) (target 80 ps)
   * - clock edits in the ECO stage
     - 9 cells, 19 nets routed again
     - none
   * - clock slew at the registers, TT
     - 38.0 ps
     - 41.0 ps (limit 60 ps)
   * - static IR drop with the required bump array
     - 2.29% ``VDD``, 2.42% ``VSS``
     - 2.29% ``VDD``, 2.42% ``VSS`` (limit 3%)
   * - power at the workload, TT
     - 48.8 mW
     - 48.8 mW
   * - Liberty models, largest optimism against flat timing
     - 22.3 ps (output hold, SS)
     - 0.232 ps (output hold, SS)
   * - throughput, tracking latency, verification
     - unchanged: one sample per band per ``dac_clk`` cycle, 57.25 ns, 22 of 22 gate-level runs, 29 of 30 mutants
     - the same

The ECO stage's clock pass found no clock net to mend. Skew and insertion are measured per fast domain, controller included,
in func, shift and capture at SS and FF on the final extraction, and ``make clock-nets`` reports the worst input slew of every clock net
after the tree stage, after global route and on the final extraction.
Shift hold from ``adc_data`` was met before routing, at +15.2 ps at FF after global route against ``scan_clk``, from the flow's own constraints.
The Liberty optimism is measured in setup with the late model and in hold with the early one, at SS and FF, and the largest pessimism is 0.220 ps,
at the DAC outputs, from the interpolation between timed loads.
The floorplan check counts and spaces the 957 spare cells and turns down its bad input.

Three figures moved the wrong way. The ``adc_clk`` insertion in shift rose by 5.8 ps and its skew by 8.1 ps, and the clock slew at the registers by 3.0 ps,
because the tree stage bounds the nets on placement estimates, which read long nets low, where release 1.0's ECO stage split the slowest ones on their extraction.

Known weaknesses
----------------

* The longest ``adc_clk`` tree net reads 87.7 ps on the final extraction, against the ECO stage's 90 ps, so a change that moves the trees can bring
  a clock edit back into the ECO stage.
* Hold inside the block is +6.8 ps at FF (shift). The chip top should include the block's internal paths in its hold timing (integration notes, Not signed off).
* The SRAMs have no layout, a typical-only timing view and no workload power model, so DRC and LVS inside them are the chip top's, and the figures
  that rest on them are estimates.
* A joint rise of ``scan_mode`` and ``scan_en`` relies on a tester rule for the APB domain (design review T3), which no test covers.
* The Liberty models carry no OCV derate, and no TT, shift or capture model is delivered.
* The specification lists every weakness found (Known weaknesses), including the mutants that survive with their arguments.

Hand-off views
--------------

``make handoff`` writes the views from the final database and its SPEF, and ``make handoff-check`` checks each one and then gives each check
the bad inputs in ``tests/cases/handoff_*``, which it must turn down. The first line of each view names the script that wrote it and the database with its SHA-256
(the GDS carries that line as its library name). The views are described in the integration notes (Hand-off views).
The table gives how each view of release 1.1 was checked, with the result on run r10.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/``
     - Written by
     - Checked by
     - Result on run r10
   * - GDS
     - ``varazze_awg.gds``
     - the platform's KLayout script on the hand-off DEF, then ``handoff/physical_gds.py``
     - equal in cells, instances and shapes to the GDS that the sign-off run judged (found by its SHA-256 in the run's report);
       each SRAM an empty cell placed as often as the DEF places it; the run's DRC and LVS passed
     - pass: equal to the judged GDS; 6 SRAM references without layout; the run's DRC and LVS passed
   * - DEF
     - ``varazze_awg.def``
     - ``handoff/physical_views.tcl``
     - read back into OpenROAD against the database: die, pins, every instance's master, place and orientation, every net's connections and wire, blockages
     - pass: 188 pins, 252,144 instances, 103,350 nets equal
   * - LEF abstract
     - ``varazze_awg.lef``
     - ``handoff/lef_abstract.tcl``
     - read back into OpenROAD against the DEF's pins (direction, use, layer, box), obstructions by layer, the keep-out free on M1 to M5,
       each bump feed point on an M9 pin of its rail; the block alone in a test top with every signal pin routed
     - pass: 188 of 188 pins; obstructions complete; keep-out free on M1 to M5; 13 and 13 feed points on their straps;
       186 pins routed with 0 violations in the test top
   * - netlists
     - ``varazze_awg.v``, ``varazze_awg_physical.v``
     - ``handoff/physical_views.tcl``
     - equal, instance by instance and pin by pin, to the netlists that the sign-off run exported from the database whose GDS its LVS compared
     - pass: 103,623 instances equal in both; every DEF component in the physical netlist
   * - SPEF
     - ``varazze_awg_SS.spef``, ``varazze_awg_FF.spef``
     - ``handoff/timing_spef.py`` from the flow's extraction
     - line by line against the sign-off run's extraction
     - pass: equal apart from the date line (5,041,188 lines each)
   * - SDC
     - ``varazze_awg_MODE_CORNER.sdc``, func, shift and capture at SS and FF
     - ``handoff/sdc_write.tcl``, ``handoff/sdc_resolve.py``
     - each read by OpenSTA on the final netlist and SPEF; worst setup and hold against the sign-off run's within 0.5 ps,
       each port's slack against the mode SDC within 0.1 ps
     - pass: all six; worst setup and hold equal to sign-off's (for example shift FF hold 6.762 ps against 6.8); 186 ports within 0.001 ps
   * - Liberty
     - ``varazze_awg_func_SS.lib``, ``varazze_awg_func_SS_early.lib``, ``varazze_awg_func_FF.lib``, ``varazze_awg_func_FF_early.lib``
     - ``handoff/liberty_write.tcl``, one corner a session, without a driving cell; clock-to-output tables timed flat at 13 loads
     - the late model in setup and the early model in hold, in a wrapper against flat timing at each port; no port more than 0.5 ps optimistic
     - pass: at most 0.232 ps optimistic (DAC outputs, hold, SS); largest pessimism 0.220 ps
   * - scan
     - ``scan/varazze_awg.scan_chains``, ``scan/varazze_awg.scan_protocol.json``
     - ``handoff/scan_chains.tcl``, ``handoff/scan_protocol.py``
     - chains traced again flop by flop in a netlist of the database; the protocol against the chains (ports, lengths, domains, one domain a chain,
       10% in a domain, shift cycles) and against a simulation of the RTL controllers for the launch and capture edges
     - pass: 16 chains, 8,148 flops; dac launch and capture at edges 20 and 21, adc at 12 and 13, at every phase
   * - power and IR
     - ``power/varazze_awg.power.rpt``, ``ir/varazze_awg.{VDD,VSS}.ir.rpt``, ``ir/varazze_awg.{VDD,VSS}.drop.png``
     - ``handoff/power_report.py``, ``handoff/ir_report.py``, ``handoff/ir_map.py``
     - the instance sum and the SRAM additions against the sign-off run's power; the worst pin against the solver's log;
       each map read back with a marker at every feed point
     - pass: 48.82 mW; worst drop 16.1 mV (VDD) and 17.0 mV (VSS); 13 of 13 feed points marked on each map

The netlist is tied to the GDS through the sign-off run's LVS. The netlists equal the run's own export of the database whose GDS its LVS compared,
and the hand-off GDS equals that GDS. That LVS traces metal and vias to the cells' pins, with the SRAMs as black boxes, and compares no devices,
since the kit has no LVS deck. The hand-off checks read the sign-off run's report and hashes, so they fail on a database or constraint file
that the run did not judge. Chip-level routing with the PLL in the keep-out, and the chip's connection to the M9 pins through its bumps, were not checked.

Rebuilding
----------

The repository holds no netlist, database, GDS or SPEF. ``make signoff`` builds every stage from the RTL to GDS, runs the sign-off command,
the project's own checks, the worst paths and the hand-off views with their checks. Each stage reruns only when the content of its inputs changes,
and the flow repeats exactly at a fixed thread count. Release 1.1's run r10 took 3 h 2 min (10,915 s) on its machine, with the flow at six threads and
the sign-off command at twelve; run r9 took 3 h 37 min (13,045 s) on another machine of the same kind at six threads, beside other runs.
A wall time holds for one machine: a clean ``make signoff`` of release 1.0 took 2 h 21 min on run r7's machine and 3 h 35 min on another machine of the same kind,
with the same figures. Release 1.1 is rebuilt from a clean checkout of ``4d89f06`` with ``make signoff THREADS=12 FLOW_THREADS=6``; the flow's thread count
(six) is what makes the layout repeat. Release 1.0 is rebuilt from a clean checkout of ``fb65ba1`` with ``make signoff THREADS=11``, whose Makefile takes the flow's threads from ``THREADS``, as run r7 did.
