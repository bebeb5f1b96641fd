Run r11: the offset-binary ECO on release 1.1's database
=========================================================

Release 1.2 makes bit 11 of the four DAC words offset binary by a metal-only ECO (specification of release 1.2, Offset-binary ECO).
Run r11 is the first run of ``eco/offset_binary.tcl`` and its sign-off, on a build whose release 1.1 stages are those of run r10:
the build folder of run r10 (``4d89f06`` at six flow threads) was copied, and its base layers gave release 1.1's digest
(``base digest: ... matches release 1.1``). The ECO script ran at six threads from 18:28 to 18:50 UTC on 21 December,
and the sign-off and own checks ran on its database from commit ``42663aa``, whose ECO scripts are those of that run.

Patch plan
----------

The script traces each port's bit 11 back through its output buffer and inverter to the port register, and cuts the register's D net
between its reset gate (a NOR2 of the dac reset and the saturated sum) and the D pin. For each cut it takes the free spare inverter
(inputs on its group's tie-low net, output open) with the shortest detour from the reset gate to the D pin.
Its plan, printed before any change:

.. code-block:: text

   port    register                                       D net      reset gate   spare                       detour
   dac0_i  u_dac.u_band0.u_output.dac_i_q[11]$_SDFF_PP0_  _014330_   _180408_/Y   spare_c0r0_inv_5 (INVx1)     0.0 um
   dac0_q  u_dac.u_band0.u_output.dac_q_q[11]$_SDFF_PP0_  _014329_   _180407_/Y   spare_dac_out_inv_0 (INVx1)  6.8 um
   dac1_i  u_dac.u_band1.u_output.dac_i_q[11]$_SDFF_PP0_  _014308_   _180316_/Y   spare_dac_out_inv_5 (INVx1) 34.6 um
   dac1_q  u_dac.u_band1.u_output.dac_q_q[11]$_SDFF_PP0_  _014307_   _180315_/Y   spare_c5r0_inv_5 (INVx1)    39.6 um

   nets routed again: _014307_, _014308_, _014329_, _014330_, eco_dac0_i_msb, eco_dac0_q_msb, eco_dac1_i_msb,
     eco_dac1_q_msb, spare_c0r0_low, spare_c5r0_low, spare_dac_out_low
   bound on rerouted nets: 11
   cells added, removed, moved or resized: none

No inverter was far enough for the XOR2 fallback. The spares' dont_touch flag was lifted only while their pins moved.
The incremental global route and the detailed route of the destroyed nets gave:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 49.     (0th iteration)
   [INFO DRT-0199]   Number of violations = 3.      (1st)
   [INFO DRT-0199]   Number of violations = 3.      (2nd)
   [INFO DRT-0199]   Number of violations = 0.      (3rd, guide tiles)
   Total wire length = 481791 um.                  (481,710 um in run r10)
   [INFO ANT-0002] Found 0 net violations.
   detailed route: 0 violations, no cell added, removed, moved or resized

The detailed router walks the whole die in each iteration (about 7 minutes each, 16.7 GB at its peak), but it changed no net outside the plan.
``eco/changed_nets.py`` on the two DEF files finds exactly the planned nets, and the sign-off command's frozen check agrees:

.. code-block:: text

   changed nets: 11 of 103354 (_014307_, _014308_, _014329_, _014330_, eco_dac0_i_msb, eco_dac0_q_msb, eco_dac1_i_msb, eco_dac1_q_msb,
     spare_c0r0_low, spare_c5r0_low, spare_dac_out_low)
   removed nets: 0
   metal layers of their old and new wires: M1, M2, M3, M4
   via layers: V1, V2, V3

   PASS  frozen       10 of 10 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=11

So the masks that change are M1 to M4 and V1 to V3. Every base layer, M5 to M9 and the supply mesh stay as released.
The frozen check needed no ``except`` entry for the used spares, because the netlist is not among the kept items.

Touched paths
-------------

``eco/touched_paths.tcl``, functional constraints of sign-off, on release 1.1's database and on the ECO's, each with its own extraction (ps):

.. list-table::
   :header-rows: 1

   * - Word
     - Into the register, setup SS, before / after
     - Into the register, hold FF, before / after
     - Register to port, setup SS, before / after
     - Register to port, hold FF, before / after
   * - ``dac0_i``
     - 413.8 / 408.5
     - 34.8 / 30.7
     - 404.6 / 404.6
     - 61.2 / 61.2
   * - ``dac0_q``
     - 562.9 / 528.6
     - 24.8 / 29.9
     - 432.6 / 432.5
     - 50.5 / 50.5
   * - ``dac1_i``
     - 538.5 / 470.6
     - 23.6 / 40.5
     - 410.9 / 410.9
     - 57.1 / 57.1
   * - ``dac1_q``
     - 457.2 / 377.7
     - 33.3 / 55.0
     - 430.8 / 430.8
     - 52.4 / 52.4

The detour costs up to 79.5 ps of setup slack (``dac1_q``, 39.6 um), which these paths can spare. Hold into ``dac0_i`` moved the wrong way, from 34.8 to 30.7 ps,
although a cell was added to the path. Its inverter lies on the straight line from the reset gate to the register, so the NOR2 gate, which drove the whole 29 um
to the D pin, now drives only about 5 um to the inverter, and the inverter drives the rest. The fastest path from ``sum_i[11]`` took 59.9 ps from the clock pin
to the D pin before (QN 34.2, NOR2 falling 22.0, wire 3.7) and takes 57.2 ps now (QN 32.6, NOR2 rising 10.9, inverter falling 12.1, wire 1.6).
The ports' paths are unchanged, as planned.

Worst paths of each mode (``make eco1-worst-paths``) against run r10, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, r10 / r11
     - Hold, r10 / r11
   * - func SS
     - 18.428 / 18.428
     - 43.582 / 43.582
   * - shift SS
     - 385.288 / 385.288
     - 20.004 / 20.004
   * - capture SS
     - 18.428 / 18.428
     - 43.582 / 43.582
   * - func FF
     - 467.582 / 467.582
     - 10.156 / 10.156
   * - shift FF
     - 675.674 / 675.674
     - 6.762 / 6.954
   * - capture FF
     - 467.582 / 467.582
     - 10.156 / 10.156

Own checks
----------

``make eco1-own-checks`` on the ECO database passed: floorplan, utilization 53.2% and SLVT 14.7% as in run r10, ``spare cells 957 in 29 groups``
with ``4 in use`` (953 free), skew at most 38.9 ps (``dac_clk``) and 46.9 ps (``adc_clk``), insertion at most 294.6 ps and 336.6 ps (``adc_clk``, shift, SS),
the DAC output group within 13.6 ps, worst leaf 44.5 ps and worst tree net 87.7 ps, the scan shift through all 16 chains (``CHECK PASS``),
and the four-state run on the patched RTL. The four-state bench of the copy expects 0x800 on the DAC words with playback stopped
(``eco/fourstate.patch``); the released bench, run on the patched copy first, failed with ``DAC outputs 800 800 0 800 800 0 with playback stopped, expected all 0``.

Sign-off
--------

``signoff run signoff/varazze_awg_eco1.toml`` (``make eco1-signoff``, ``-j 8``) passed every check but ``record``, since ``runs/signoff.csv``
held no row for the new configuration. The same run with ``--record`` wrote its 17 figures and printed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       10 of 10 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       2 of 2 items passed
   SIGNOFF PASS varazze_awg_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Once the rows were committed, ``signoff run signoff/varazze_awg_eco1.toml --release -j 8`` on the same build printed
``SIGNOFF PASS varazze_awg_eco1: 31 passed; not applicable: antenna, rebuilt, levels``, with ``"release": true`` and nothing in ``not_run``.

``equiv`` matched the ECO netlist to the netlist synthesized from the patched copy register by register: the patched register is named
``dac_i_q[11]$_SDFF_PP1_`` there and keeps its released name ``$_SDFF_PP0_`` in the ECO database. The mutant draw did not land on the inversion
(one mutant fell in ``band_output.v``, on bit 2, and was caught); the two faults of the configuration plant the inversion backwards
(``patch -R`` of ``eco/rtl.patch``) and the reset at 0x000, and the bench caught both. The recorded figures differ from release 1.1's in hold
(0.006954 against 0.006762 ns), wire (481,791 against 481,710 um), synthesized cells (96,250 against 95,796, from the patched RTL) and power
(48.8197 against 48.8187 mW).

Hand-off views
--------------

``make eco1-handoff`` wrote the views from the ECO database into ``build/handoff_eco1/``. Its first pass failed the SDC checks
(``FAIL sdc func SS: no database hash to compare with build/signoff/eco1/report.json``) and the IR check
(``FAIL  database build/eco1/6_final.odb against the one that the sign-off run judged (build/eco1/6_final.odb, build/flow/6_final.odb)``):
both expected the sign-off run to have read one database, and the ECO's run also reads its frozen start. The checks now take the database
that the views came from by name (``c036ec4``). ``make handoff-timing-check`` and ``make handoff-scan-power-check`` on the same views then passed
(``timing views: every check passed``, every bad case turned down), as had the physical checks in the first pass.
The SPEF views equal the sign-off run's extraction apart from the date line, every mode's SDC gives the sign-off slack, the Liberty models are
at most 0.232 ps optimistic (hold at the DAC outputs, SS), and power is 48.820 mW. ``make eco1-lef-check`` printed
``LEF of release 1.2 equals release 1.1's but for its first line``.

Not run here
------------

Run r11 was not one ``make signoff``: release 1.1's stages came from run r10's build folder, and the ECO's parts were run one by one after
``make signoff`` stopped on a race between two of its side-by-side parts (``mv: cannot stat '.../9_clock.stamp.new'``, both walking the flow's stamps).
The parts now build nothing (``42663aa``). The one-command run is run r12.
