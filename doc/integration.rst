Varazze-AWG integration notes
=============================

``varazze_awg`` is handed to the chip top as one hard block in ASAP7, 242.784 um wide and 151.740 um high (36,840 um2),
the outline fixed at RTL freeze. The ``dac_clk`` PLL belongs to the chip top and is placed in the keep-out in the block's south-east corner,
where it drives the ``dac_clk`` pin on the keep-out's west face.
The ports and their behaviour are defined in the interface manual, the physical plan and the targets in the specification,
and the scan procedure in the test protocol. Figures below are from run r14 (release 1.3) unless another run is named.

Release 1.3
-----------

Release 1.3 has a layout of its own, built from RTL that sends the DAC words in offset binary and ends an APB transfer cut by an APB reset
at most once (interface manual, APB access). Every view below comes from it and replaces those of releases 1.1 and 1.2.
For the chip top it differs from release 1.2 in these points:

* The PLL keep-out is 50.760 um on a side, with its west face at x = 192.024 um (PLL keep-out).
* The capture memories, ``u_seg_ram1`` and the pins that follow the keep-out's west face lie 0.27 um further west, and ``dac_clk`` is at (192.1, 25.4) um. The LEF gives every position.
* The placement, clock trees, timing views and scan chains are new. The APB chain has 638 flip-flops (one more).

The DAC words are offset binary with mid-scale (0x800) in reset, as in release 1.2.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final database and its SPEF, and ``make handoff-check`` checks them.
The first line of each view names the script that wrote it and the database it came from (the GDS carries that line as its library name).

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Corners or modes
   * - GDS
     - the routed layout with the kit's cells merged; each SRAM is an empty cell under its macro name, placed by reference
     -
   * - DEF
     - the placed and routed design, fill and supply nets included
     -
   * - LEF abstract
     - outline; signal pins on their layers; obstructions on M1 to M7 outside the keep-out, on the block's M6 and M7 wires over it, and on M8 over the whole die;
       ``VDD`` and ``VSS`` pins on the M9 straps; the keep-out box and the bump feed points as properties
     -
   * - netlists
     - ``varazze_awg.v`` (logic cells, with the scan chains) and ``varazze_awg_physical.v`` (fill, decap and tap cells and supply connections included)
     -
   * - SPEF
     - parasitics extracted from the final layout by the flow's OpenRCX run
     - SS and FF, two files with the same RC, since the kit has one rule set
   * - SDC
     - written after the clock trees, with every port delay resolved to a number, which holds that corner's clock arrival at the reference register;
       each exception names the file and section where its reason is written
     - func, shift and capture, each at SS and FF (six files)
   * - Liberty
     - timing model of the ports in func
     - SS (0.63 V, 100 C) and FF, a late and an early file each
   * - scan
     - the chains (ports, length, flip-flops in order with their polarity) and the test protocol in machine-readable form
     -
   * - power and IR
     - power at the workload, the IR reports of both rails and their drop maps
     - TT, func

Each corner has two Liberty files with the same cell, pins and input checks. The late file (``varazze_awg_func_SS.lib``) holds the late
clock-to-output delays and is read for setup, and the early file (``varazze_awg_func_SS_early.lib``) holds the early ones and is read for hold:

.. code-block:: tcl

   read_liberty -max varazze_awg_func_SS.lib
   read_liberty -min varazze_awg_func_SS_early.lib

The FF pair is read the same way. The early clock-to-output delays are shorter than the late ones by up to 21.4 ps at SS and 12.4 ps at FF at 10 fF (run r15, the worst of rise and fall of each port group),
because the kit's cells give a lower input capacitance for early analysis, which speeds up the clock tree and the output path.
Each clock-to-output table is the flat timing of the final netlist and SPEF at each load of its axis, so it includes the wire from the output
buffer to the pin, and the output pins carry no capacitance of their own.
Each view is written in a session that has only that corner loaded, because with several corners loaded the fast view gets the slow clock-to-output.
The views are written from constraints without a driving cell, so no arc contains a driver from outside the block, and input arcs assume a sharp edge at the pin.
The models carry no OCV derate, so the chip top applies its own.
The reset ports' arcs come from the SDC's assertion bounds, which are the requirement. Shift and capture have SDCs but no Liberty model.

``make handoff-timing-check`` times each pair in a wrapper against the flat netlist and SPEF at every port, with the func SDC less its derates,
internal objects and driving cells, and 10 fF on each output. No port may read more than 0.5 ps optimistic, in setup with the late file or in hold with the early one.
On run r15's database the largest differences were these. Each entry gives the largest optimism and then the largest
pessimism of the model against flat timing in that group of ports, in ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Count
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - DAC and marker outputs
     - 50
     - 0.107, 0.233
     - 0.226, 0.113
     - 0.108, 0.222
     - 0.222, 0.108
   * - APB outputs
     - 34
     - 0.010, 0.028
     - 0.005, 0.000
     - 0.000, 0.007
     - 0.006, 0.001
   * - loopback inputs (``adc_data``)
     - 12
     - 0.000, 0.000
     - 0.000, 0.000
     - 0.001, 0.001
     - 0.000, 0.000
   * - APB inputs
     - 47
     - 0.002, 0.002
     - 0.000, 0.000
     - 0.001, 0.003
     - 0.000, 0.000
   * - scan outputs
     - 16
     - not timed in func
     -
     -
     -

The differences at the outputs come from the linear interpolation between the 13 timed loads, which at 10 fF lay within 0.23 ps of a
separate flat timing at that load on release 1.0's database (run r7). Other loads were not compared. The input checks are scalars taken from the same timing graph.
The clock, reset and two unread address ports and the scan inputs, which are constant in func, are not compared.
How each view was checked is listed in the release notes 1.1 (Hand-off views).

The kit's SRAM macros have an abstract and a typical timing view but no layout, so their layout must come from the chip top.
Until it does, the chip's DRC checks nothing inside the six macro areas (5,155 um2), including the spacing between a memory's own metal and the block's wires and
M5 straps over and beside it, which holds only as far as the memories' LEF matches their layout.
The chip's LVS must treat the four ``fakeram`` cells as black boxes with pins from their LEF, as the sign-off run did,
because the GDS has no pin shape or label inside those cells. Figures that rest on the SRAMs' views are estimates (see Power and memories).

PLL keep-out
------------

The keep-out is a square in the south-east corner, 50.760 um on a side, with its west face at x = 192.024 um and its north face at y = 50.760 um.
It is a third of the block height (50.580 um) rounded up to whole rows, so the PLL may use the whole box and must stay inside it.
The block places no cell, rail or strap inside it on M1 to M7, and routes no signal there on M1 to M5.
Block signals may cross it on M6 and M7, and the block's M8 and M9 supply mesh passes over it.
The PLL must therefore be built on M1 to M5 within the keep-out, and the LEF leaves those layers free there.
The PLL's supply, reference clock and control enter the keep-out from the block's south and east edges, below M6.

``dac_clk`` is a pin on M6 on the keep-out's west face, at mid-height. It lies inside the die, not on its boundary,
and the LEF gives its exact position. From the pin a buffered trunk with a non-default rule takes ``dac_clk`` to its controller in the centre column.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and layer
     - Order
   * - ``dac0_i``, ``dac0_q``, ``dac0_mark``
     - south, M5, from the west edge to the centre column
     - west to east
   * - ``dac1_i``, ``dac1_q``, ``dac1_mark``
     - south, M5, from the centre column to the keep-out
     - west to east
   * - ``dac_clk``
     - the keep-out's west face, M6
     - at mid-height
   * - ``adc_data[5:0]``, ``adc_clk``, ``adc_data[11:6]``
     - east, M4, between the keep-out and ``u_cap_ram1``
     - south to north
   * - ``scan_mode``, ``scan_en``, then ``scan_in[k]`` and ``scan_out[k]`` in pairs
     - north, M5, between ``u_seg_ram0`` and the centre column
     - west to east
   * - ``scan_clk``
     - north, M5
     - directly above the ``dac_clk`` controller
   * - the three reset ports, ``apb_clk``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - north, M5, between the centre column and ``u_seg_ram1``
     - west to east

Each bus runs in ascending bit order in the direction given, and the scan pairs in ascending chain order.
The LEF gives the position of each pin. No port is on a divided clock, and the block forwards no clock.
Sign-off assumed a ``BUFx2_ASAP7_75t_R`` driving every input and 10 fF on every output. A weaker driver or a larger load needs a new sign-off.
Every switching port has a buffer of its own next to its pin.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Insertion in the block, SS (func)
   * - ``dac_clk``
     - the PLL, through the keep-out's west face
     - 1.0 ns
     - 298.7 ps (281.6 ps in shift, from ``scan_clk``)
   * - ``adc_clk``
     - the loopback ADC, which launches ``adc_data`` on it; no relation to ``dac_clk`` is assumed
     - 2.0 ns
     - 301.8 ps (344.5 ps in shift, from ``scan_clk``)
   * - ``apb_clk``
     - the system fabric, asynchronous to both other clocks
     - 10 ns
     - not a target; the Liberty model gives it
   * - ``scan_clk``
     - the tester through the chip top, held low when no tester drives it
     - 10 ns (at most 100 MHz)
     - see ``dac_clk`` and ``adc_clk`` in shift

Insertion is counted from the pin to the registers, controller included. Each clock's jitter must stay within its setup uncertainty
(30 ps for ``dac_clk``, 50 ps for ``adc_clk``, 300 ps for ``apb_clk`` and ``scan_clk``). A source with more jitter needs a new sign-off.
``dac_clk`` must be running and stable before ``dac_rst_n`` is released. The chip top's DAC capture clock must be balanced against the block's ``dac_clk`` insertion, which the Liberty model includes.

Port budgets
------------

The chip top closes its side against these budgets. Each delay is counted from the mean arrival of the named clock at the block's own port registers
(the register nearest that mean, as the SDC's reference pin), so the block's insertion is already inside them.
The minimum input and output delays are 0 in every mode.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``dac0_*``, ``dac1_*``
     - func, capture
     - ``dac_clk``
     -
     - 0.4 ns
   * - ``adc_data``
     - func, capture
     - ``adc_clk``
     - 0.8 ns
     -
   * - APB inputs and outputs
     - func
     - ``apb_clk``
     - 5.0 ns
     - 5.0 ns
   * - APB inputs and outputs
     - capture
     - ``scan_clk``
     - 5.0 ns
     - 5.0 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - shift, capture
     - ``scan_clk``
     - 4.0 ns
     - 4.0 ns
   * - ``dac0_*``, ``dac1_*``, ``adc_data``, APB
     - shift
     - ``scan_clk``
     - as in func
     - as in func

In shift the functional ports carry shift data that nothing outside samples, and they keep their functional budgets against ``scan_clk``.
The DAC and marker outputs leave one balanced group of 50 port registers, whose clock arrivals lie within 19.9 ps of each other (``make clock-check``).

Resets
------

Each reset port is active low, asserted asynchronously and released through a synchronizer in its domain, so the chip top may release it at any time.
The resets can be applied alone and in any order. A reset acts only while its domain's clock runs.
After power-up the chip top holds all three resets low, starts ``apb_clk`` and ``adc_clk``, waits for the PLL to lock, and then releases them in any order.
``dac_rst_n`` is held low until the PLL has locked.
A short low pulse on a reset port resets the whole domain for at least three ``apb_clk`` periods, so glitches on the reset lines must be avoided.
No port accepts a transfer while the logic behind it is in reset (interface manual, APB access).

Scan and tester rules
---------------------

The test protocol gives the procedure, and the interface manual (Modes) the rules. In short:

* ``scan_mode`` and ``scan_en`` are 0 in functional use, and the chip top must keep them free of glitches,
  because the scan-side clock gates take them without a register on ``scan_clk``.
* Shift is entered by raising ``scan_mode`` and ``scan_en`` together or ``scan_mode`` first. On a joint rise ``apb_clk`` must not rise in the nanosecond before it.
* No ``scan_clk`` rising edge comes within 40 ns after a change of ``scan_en`` or ``scan_mode``, and both change only while ``scan_clk`` is low.
* ``scan_clk`` runs at up to 100 MHz. In capture ``scan_en`` stays 0 for at least 60 ns, and ``scan_mode`` falls only 40 ns or more after ``scan_en`` has fallen.
* ``dac_clk`` and ``adc_clk`` run throughout a test.
* Each controller gives its launch and capture pulse pair at the functional period, 16 ns of functional cycles after the synchronized fall of ``scan_en``.
  The APB domain captures on one ``scan_clk`` pulse.

The 16 chains start at ``scan_in`` and end at ``scan_out`` on the north edge: 10 dac chains of 514 flip-flops (``scan_in[0]`` to ``scan_in[9]``), 4 adc chains of 474 and one of 475 (``scan_in[10]`` to ``scan_in[14]``), and one APB chain of 638 (``scan_in[15]``), so a load takes 638 ``scan_clk`` cycles.
Each chain holds registers of one domain, every stage inverts, and the scan view lists each chain's flip-flops in order.
Scan leaves the registers and the memory contents undefined.
After a scan session all three resets must be asserted with ``scan_mode`` at 0, since the internal resets are held inactive while ``scan_mode`` is 1,
and the memories must be loaded again before playback.

Supply and bumps
----------------

The block has one supply, ``VDD``, and one ground, ``VSS``.
Its mesh runs on M8 (horizontal, a strap pair every 5.4 um) and M9 (vertical, a strap pair every 10.8 um),
and the chip top connects to it on M9 through bumps. M8 and M9 carry no signals.
The IR analysis feeds each rail at the bump sites below, each as one point on the M9 strap of its rail under the bump's pad,
never along whole straps, and the block's drop target (specification, Targets) is counted from these points.
The drop between the chip's supply and the bumps adds to the block's own, so the chip top must keep it within the share of the chip's budget that the block does not use.

The block requires this bump array from the chip top:

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - grid
     - square, 40 um pitch, centred on the die: columns at x = 1.392 + 40 i um (i = 0 to 6), rows at y = 15.870 + 40 j um (j = 0 to 3)
   * - rails
     - alternate along every row and column: ``VDD`` where i + j is even, ``VSS`` where it is odd
   * - pad
     - 20 um across, on the block's M9 straps of its rail
   * - keep-out
     - the two sites over the PLL keep-out, (201.392, 15.870) and (241.392, 15.870), belong to the PLL and are not counted
   * - count
     - 13 ``VDD`` and 13 ``VSS`` sites serve the block

Each rail then has a bump in every row and every column of the array, so no point of the die is more than 20 um (half a pitch)
from a bump row and a bump column of each rail. The nearest bumps of one rail are 56.6 um apart.
The pitch was 50 um on each rail with the rails interleaved 25 um apart before the outline was fixed. On a die 242.8 um wide
that arrangement leaves one rail's outer column 33.9 um from an edge, which is more than half its pitch, so it was replaced by this one.
The figures are a requirement of the block. The chip top may use a finer array, which only lowers the drop.

The analysis moves each site in x onto the centre line of the nearest M9 strap of its rail, by at most 8.3 um (inside the pad).
``scripts/bump_sources.tcl`` (``make bump-sources``) computes these feed points from the power grid and prints them as the
sign-off configuration's ``[power]`` sources.

Power and memories
------------------

At the workload (bench run ``workload``, TT, func) the block draws 48.9 mW. The SRAMs' share of it is an estimate:
sign-off adds the macro powers of the locked limits (4 mW a segment memory, 3 mW for the plan memory, 1 mW each for the others)
to the power that the memories' own Liberty gives, so they count 28.2 mW. The static drop uses the same figures.

.. list-table::
   :header-rows: 1

   * - Memory
     - View used
     - What it lacks
   * - ``fakeram_256x128`` (segment memories), ``fakeram7_64x256`` (plan), ``fakeram7_64x28`` (sequence), ``fakeram7_256x32`` (capture)
     - the kit's LEF abstract and Liberty, and the project's simulation models in ``sim/``
     - layout; timing at SS and FF (a typical view only, derated by 10%); a power model for the workload; antenna data

Timing figures of paths through the memories, the memories' power and the drop at them are therefore estimates.

Spare cells
-----------

The block holds 957 spare cells in 29 groups for changes in the metal layers only (specification, Spare cells). Every group holds the same set, all LVT.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Where
   * - ``INVx1``
     - 174
     - 6 in every group
   * - ``NAND2x1``, ``NOR2x1``
     - 145 each
     - 5 in every group
   * - ``XOR2x2``, ``AO22x1``
     - 87 each
     - 3 in every group
   * - ``AOI21x1``, ``OAI21x1``, ``BUFx2``
     - 58 each
     - 2 in every group
   * - ``SDFHx1``
     - 116
     - 4 in every group
   * - ``TIELOx1``
     - 29
     - 1 in every group, tying the group's inputs

.. list-table::
   :header-rows: 1

   * - Groups
     - Where
   * - ``spare_c<column>r<row>_*`` (26)
     - a grid of 8 by 5 cells of 30.08 by 29.92 um over the core, at the centre of each cell that is clear of the macros and the keep-out
   * - ``spare_dac_out_*``
     - the centre of the DAC output registers, at the south edge between the bands
   * - ``spare_apb_regs_*``
     - the centre of the APB bridge's registers, east of ``u_plan_ram``
   * - ``spare_corr_rx_*``
     - the centre of the correction receiver, in the centre column

Every spare input is tied low to its group's ``TIELOx1``, the flip-flops' clock, scan enable and scan input included, and every output is open.
The spares appear as ``spare_*`` instances in the netlists, the DEF and the GDS. Their flip-flops have no clock and are on no scan chain,
so the chain file and the test protocol leave them out, and a chip-level tool that lists unclocked registers or open outputs will show them.
No spare reaches a port, so the Liberty models and the SDCs do not change. The gates and tie cells are dont_touch,
and a change that uses a spare must clear its dont_touch first.

Not signed off
--------------

Sign-off judges the block as one flat layout. These items are outside what it judged, or missed:

* Hold inside the block is met by +7.9 ps at FF in every mode (release 1.3, run r15), judged on the block alone. Flat timing of a chip with the block
  inside it can read internal hold a few picoseconds worse (the chip's extraction around the block and its clock arrivals), so the chip top
  should time hold flat, with the block's internal paths included, rather than rely on this margin.
* The SRAMs have no layout, so DRC and LVS inside the six macro areas are the chip top's (Hand-off views).
* DRC ran on 80 of the die's 400 windows, as the sign-off command samples them.
* The SRAM timing, power and drop figures are estimates from typical-only views and the limits' macro powers (Power and memories).
* The margin of a joint rise of ``scan_mode`` and ``scan_en`` in the APB domain against an ``apb_clk`` edge is not timed in any mode (Scan and tester rules).
* The drop between the chip's supply and the bumps adds to the block's 2.45% and is not part of it.
