Run r1: first routed design and first full sign-off
===================================================

Run r1 takes the clock trees of run c3 through ``make gds`` at 8 threads: ``flow/global_route.tcl``, ``flow/detail_route.tcl``,
``flow/fill.tcl``, extraction, the ECO stage and the GDS. ``signoff run signoff/varazze_awg.toml --record`` then ran on it in full
(commit ``5973ebd`` for the bench; the flow files as in ``92f7238`` with the layer and fill fixes of the next commit).

Layout
------

Global route had no overflow. After its repair, on global-route parasitics:

.. code-block:: text

   corner     setup WNS    setup TNS     hold WNS     hold TNS
   slow            13.9          0.0         28.6          0.0
   fast           432.5          0.0         15.0          0.0
   cells 103274, SLVT 15537 (15.0%), clock buffers 326

Detailed route took 28 minutes (peak 15.3 GB) and ended with no violation: 439,871 um of wire and 948,014 vias, nearly all on M2 to M4.
The first attempt routed just as cleanly but then stopped in filler placement (``DPL-0050 No fillers found for LVTN``) before the database
was written, so routing now writes its database first and fill is a stage of its own, with filler and decap cells of all three threshold voltages
(132,929 placed). On the SPEF of ``flow/extract.tcl`` the slow corner read +21.9 ps of setup and +7.0 ps of hold, and the fast corner +2.4 ps of hold,
so the ECO stage passed the database unchanged.

Sign-off
--------

.. code-block:: text

   FAIL  structure    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
   FAIL  electrical   fail slew/func/FF: 22 pins over; worst _151012_/B 0.3332 ns (at most 0.32)
   PASS  slack        63 of 63 items passed
   FAIL  clocks       fail slew/func/TT: 100.11 ps (at most 60), u_occ_dac.phase[0]$_DFF_P_/CLK; 14 of 8200 pins over
   PASS  routing      6 of 6 items passed
   FAIL  gatesim      fail final/test=scan: fails from seed1, seed2, seed3, ones
   PASS  drc          3 of 3 items passed
   FAIL  ir           fail drop/VDD: 5.518 % (at most 3), 38.6 mV at u_seq_ram.u_mem (114.338, 149.376)
                      fail drop/VSS: 5.7481 % (at most 3), 40.2 mV at u_cap_ram1.u_mem (240.116, 131.04)
   SIGNOFF FAIL varazze_awg (not signed off): 23 passed; failed: gatesim, structure, ir, clocks, electrical

Setup slack was +21.9 ps and hold +3.2 ps over every mode and corner, power 48.7 mW, cell area 12,512 um2, die 37,631 um2.
DRC ran on 80 of the die's 400 windows. LVS traced metal to the cells' pins, with the SRAMs as black boxes.

Diagnosis and fixes
-------------------

- ``apb_paddr[1:0]`` are unread because every register is a whole word (interface manual, Address map). They are listed under ``[[allow]]``.
- The 22 slew misses at the fast corner are all on one 122-pin net behind a ``BUFx24``, 4% over the limit on sign-off's parasitics and under it on the flow's.
  ``repair_design`` at global route now keeps a 10% margin on slew and capacitance.
- The 14 clock pins over 60 ps are the ``dac_clk`` controller's own registers, which hung on the end of the trunk, about 60 um from its last buffer.
  ``flow/controller_clocks.tcl`` gives each controller's registers a buffer among them, at global route.
- The bench run ``scan`` fails on the final netlist only. It raises ``scan_mode`` and ``scan_en`` together, and the two or three functional edges that each controller
  still passes then shift the chains. The new run ``scan_ordered`` follows the tester rule that the interface manual now states, and passes on both netlists.
  ``scan`` stays in the bench as a listed miss.
- The drop is highest at the SRAMs along the north edge and in the strip above the keep-out. The assumed bump rows are at y = 12, 62 and 112 um,
  about 40 um from the north edge, and no ``VSS`` bump stands east of x = 157.7 um, 82 um from ``u_cap_ram1``. Each bump is also fed as a single point
on its strap. A trial run of ``power`` and ``ir`` that fed each bump as five points along 16 um of its strap, as a pad would, read 3.76% and 4.54%:
the bump model accounts for part of the drop, and the coverage of the north edge and the east strip for the rest. Neither the grid nor the bump
assumption was changed in this pass.

The ECO stage was also tried on this database with those two fixes forced in. Its detailed route stopped at once with
``DRT-1231 Pin u_plan_ram.rdata_q\[205\]$_DFFE_PP_/SE does not have access point``, a net that the ECO had not touched, so the fixes went into the
global-route stage instead and the design was routed again (run r2). The ECO stage's repair path has therefore not yet completed on a routed database.

Own checks on this database: ``make flow-check`` passed (utilization 51.9%, SLVT 15.0% of 103,274 cells), and ``make clock-check`` on the extracted
parasitics passed every item (``dac_clk`` insertion at most 313.8 ps, ``adc_clk`` 328.6 ps in shift, skew at most 53.0 ps).
