Varazze-AWG integration notes
=============================

``varazze_awg`` is handed to the chip top as one hard block in ASAP7.
Its first outline is 198 um by 124 um, and the outline is fixed at RTL freeze.
The ``dac_clk`` PLL belongs to the chip top and is placed in the keep-out in the block's south-east corner,
where it drives the ``dac_clk`` pin on the keep-out's west face.
The ports and their behaviour are defined in the interface manual, and the physical plan and the targets in the specification.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Corners or modes
   * - GDS
     - the routed layout with the kit's cells merged, and an empty cell under each SRAM macro's name
     -
   * - LEF
     - outline, pins, obstructions on M1 to M7 (including the block's M6 and M7 wires over the keep-out), supply pins on M8 and M9
     -
   * - Liberty
     - timing model of the ports
     - SS (0.63 V, 100 C) and FF, one file each
   * - netlist
     - final Verilog netlist, with the scan chains
     -
   * - SPEF
     - parasitics extracted from the final layout
     - one set, since the kit has one
   * - SDC
     - the block's constraints
     - func, shift and capture (``constraints/func.sdc``, ``constraints/shift.sdc``, ``constraints/capture.sdc``)

The Makefile builds the views from the routed database.
The kit's SRAM macros have an abstract and a timing view but no layout, so their layout must come from the chip top.
Each Liberty view is written in a session that has only that corner loaded, because with several corners loaded the fast view gets the slow clock-to-output and hides hold at the top.
The views are written from constraints without a driving cell on the clock ports, so no arc contains a driver from outside the block.
The SRAM macros have a typical timing view only, derated by 10%, so the Liberty figures of paths through them are estimates.

PLL keep-out
------------

The keep-out is a square in the south-east corner, a third of the block height on a side (41.3 um on the first outline).
The block places no cell, rail or strap inside it on M1 to M7, and routes no signal there on M1 to M5.
Block signals may cross it on M6 and M7, and the block's M8 and M9 supply mesh passes over it.
The PLL must therefore be built on M1 to M5 within the keep-out.
The PLL's supply, reference clock and control enter the keep-out from the block's south and east edges, below M6.

``dac_clk`` is a pin on M6 on the keep-out's west face, at mid-height. It lies inside the die, not on its boundary,
and the LEF gives its exact position.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Order
   * - ``dac0_i``, ``dac0_q``, ``dac0_mark``
     - south, from the west edge to the centre column
     - west to east
   * - ``dac1_i``, ``dac1_q``, ``dac1_mark``
     - south, from the centre column to the keep-out
     - west to east
   * - ``dac_clk``
     - the keep-out's west face, M6
     - at mid-height
   * - ``adc_data[5:0]``, ``adc_clk``, ``adc_data[11:6]``
     - east, between the keep-out and ``u_cap_ram1``
     - south to north
   * - ``scan_mode``, ``scan_en``, then ``scan_in[k]`` and ``scan_out[k]`` in pairs
     - north, between ``u_seg_ram0`` and the centre column
     - west to east
   * - ``scan_clk``
     - north
     - directly above the ``dac_clk`` controller
   * - the three reset ports, ``apb_clk``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - north, between the centre column and ``u_seg_ram1``
     - west to east

Each bus runs in ascending bit order in the direction given, and the scan pairs in ascending chain order.
The LEF gives the position of each pin. No port is on a divided clock, and the block forwards no clock.

What the chip top provides
--------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - ``dac_clk``
     - from the PLL, free of glitches, running and stable before ``dac_rst_n`` is released
   * - ``adc_clk``
     - from the loopback ADC, which launches ``adc_data`` on it. The block assumes no relation to ``dac_clk``.
   * - ``apb_clk``
     - from the system fabric, asynchronous to both other clocks
   * - ``scan_clk``
     - from the tester through the chip top, held low when no tester drives it
   * - clock jitter
     - within the setup uncertainty of each clock (specification, Targets). A source with more jitter needs a new sign-off.
   * - input drivers
     - at least the strength of ``BUFx2_ASAP7_75t_R`` at each input
   * - output loads
     - at most 10 fF at each output
   * - port budgets
     - the input and output delays of the specification's Targets, counted from the mean arrival of the clock at the block's port registers.
       The minimum input and output delays are 0.
   * - DAC capture clock
     - balanced against the block's ``dac_clk`` insertion delay, which the Liberty model includes

The DAC and marker outputs leave one balanced group of 50 port registers, so they change together within the port skew that sign-off allows.

Scan
----

The tester must keep the rules of the interface manual (Modes).
``scan_mode`` and ``scan_en`` are 0 in functional use, and the chip top must keep them free of glitches,
because the scan-side clock gates take them without a register on ``scan_clk``.
The 16 chains start at ``scan_in`` and end at ``scan_out`` on the north edge, and their order is that of the final netlist.
Each chain holds registers of one domain, and the chains invert.

Scan leaves the registers and the memory contents undefined.
After a scan session all three resets must be asserted with ``scan_mode`` at 0, since the internal resets are held inactive while ``scan_mode`` is 1,
and the memories must be loaded again before playback.

Resets
------

Each reset port is active low, asserted asynchronously and released through a synchronizer in its domain, so the chip top may release it at any time.
The resets can be applied alone and in any order. A reset acts only while its domain's clock runs.
``dac_rst_n`` is held low until the PLL has locked.
A short low pulse on a reset port resets the whole domain for at least three ``apb_clk`` periods, so glitches on the reset lines must be avoided.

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
