Varazze-AWG test protocol
=========================

``varazze_awg`` is tested through 16 scan chains of mux-D scan flip-flops.
Each chain holds the registers of one clock domain and runs from ``scan_in[k]`` to ``scan_out[k]``.
The ASAP7 scan flip-flop (``SDFH``) has only an inverted output, so every stage of a chain inverts.
``scan_out[k]`` is the last flip-flop's output ANDed with ``scan_en``, so it is 0 in func and in capture.
The reset synchronizers and the registers inside the clock controllers are not on chains.
The tester rules that this protocol keeps are those of the interface manual (Modes).

Domains
-------

.. list-table::
   :header-rows: 1

   * - Domain
     - Functional clock
     - Clock unit
     - Shift clock
     - Capture clock
     - Chains in run r7
   * - dac
     - ``dac_clk``, 1 ns
     - ``u_occ_dac``
     - ``scan_clk``
     - launch and capture pulse from ``u_occ_dac`` at 1 ns
     - 0 to 9, 514 flip-flops each
   * - adc
     - ``adc_clk``, 2 ns
     - ``u_occ_adc``
     - ``scan_clk``
     - launch and capture pulse from ``u_occ_adc`` at 2 ns
     - 10 to 13 with 474 flip-flops, 14 with 475
   * - apb
     - ``apb_clk``, 10 ns
     - ``u_apb_clk_mux``
     - ``scan_clk``
     - one ``scan_clk`` pulse from the tester
     - 15, 637 flip-flops

The chains are shared out among the domains by their flip-flop counts, so the allotment can change with a rebuild.
The chain file of the delivered database is binding (see Machine-readable form).

The dac and adc flip-flops take their shift enable from their controller's ``u_shift_and``,
which raises it only once the domain's functional clock has stopped, and the APB flip-flops take ``scan_en``.
The chain file names the source of each chain's shift enable.

Signals
-------

.. list-table::
   :header-rows: 1

   * - Port
     - In test
   * - ``scan_mode``
     - 1 from entry to exit
   * - ``scan_en``
     - 1 in shift, 0 in capture
   * - ``scan_clk``
     - shift clock, one pulse in each capture for the APB domain, low at every change of ``scan_mode`` or ``scan_en``
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - chain inputs and outputs
   * - ``dac_clk``, ``adc_clk``
     - running at their functional period throughout, because each controller counts its capture pulses on its functional clock
   * - ``apb_clk``
     - not used while ``scan_mode`` is 1
   * - ``apb_rst_n``, ``dac_rst_n``, ``adc_rst_n``
     - held at 1. The internal resets are held inactive while ``scan_mode`` is 1.
   * - APB inputs, ``adc_data``
     - primary inputs of a pattern, applied during shift and held through the capture
   * - DAC, marker and APB outputs
     - primary outputs, stable from the end of the APB capture pulse until the next shift edge

Shift timing
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``scan_clk`` period
     - 10 ns, high for the first 5 ns
   * - ``scan_in`` change
     - from the rising edge to 4 ns after it
   * - ``scan_out`` valid
     - from 6 ns after a rising edge to the next rising edge

Times are at the block's ports, with the rising edge taken at the mean arrival of ``scan_clk`` at the block's scan flip-flops,
as for every port budget (integration notes, What the chip top provides).

Entry
-----

1. Start in func, with ``scan_mode``, ``scan_en`` and ``scan_clk`` at 0 and ``dac_clk`` and ``adc_clk`` running for at least eight cycles.
2. Raise ``scan_mode``, with ``scan_en`` at 0 or together with it. Each controller passes up to three more functional edges and then stops
   its functional clock. The APB clock mux changes to ``scan_clk`` at once.
3. If ``scan_en`` is still 0, raise it at least 50 ns later.
4. Give the first ``scan_clk`` rising edge at least 40 ns after the last change of ``scan_mode`` or ``scan_en``.

``scan_mode`` and ``scan_en`` change only while ``scan_clk`` is low, and no ``scan_clk`` rising edge comes within 40 ns after either changes.
This wait lets each controller close one side of its clock selection before the other opens.
The dac and adc flip-flops take their shift enable from their controller, which raises it only once the functional clock has stopped,
so the functional edges that follow a joint rise capture instead of shifting. On a joint rise ``apb_clk`` must not rise in the nanosecond before it,
because the APB flip-flops take ``scan_en`` directly (interface manual, Modes).

Exit
----

Lower ``scan_en`` first, keep it low for at least 40 ns, and then lower ``scan_mode``. Each controller passes its first functional edge
three functional cycles after ``scan_mode`` falls, and the wait lets the shift enable fall at every flip-flop before it.

Shift
-----

A load takes as many ``scan_clk`` cycles as the longest chain (637 in run r7).
A shorter chain takes the difference as padding at the start of its bits.
``scan_out[k]`` shows the state of the last flip-flop before the first rising edge, so the unload of one pattern overlaps the load of the next.

The chain file gives each flip-flop's position from ``scan_in`` and two polarities.
The load polarity says whether the flip-flop's state is the bit applied at ``scan_in`` or its inverse,
and the unload polarity whether the bit seen at ``scan_out`` is the state or its inverse.
A chain with an odd number of stages returns its bits inverted at ``scan_out`` (chains 14 and 15 in run r7).

Capture
-------

Lower ``scan_en`` with ``scan_clk`` low and keep it low for at least 60 ns.
Each controller synchronizes the fall on its functional clock, waits ``WAIT_CYCLES`` cycles, and gives a launch and a capture pulse
at its functional period. It then holds its clock low until ``scan_en`` rises again.
Tester pulses on ``scan_clk`` do not reach the dac and adc domains in capture.

.. list-table::
   :header-rows: 1

   * - Domain
     - ``WAIT_CYCLES``
     - Launch edge
     - Capture edge
     - Launch and capture after the fall of ``scan_en``
   * - dac
     - 16
     - 20
     - 21
     - 19 to 20 ns and 20 to 21 ns
   * - adc
     - 8
     - 12
     - 13
     - 22 to 24 ns and 24 to 26 ns
   * - apb
     -
     - one ``scan_clk`` pulse
     -
     - rising edge at 40 ns or later

Edges are the rising edges of the domain's functional clock at its controller, counted from the fall of ``scan_en``, the first rise after the fall being 1.
The launch edge is ``WAIT_CYCLES`` + 4: two synchronizer stages, the controller's state register and its enable register come before the gate.
The functional clocks are asynchronous to the tester, so the pulses fall anywhere in a window of one functional period,
later by the delay of the ``scan_en`` tree to the controller and by the domain's clock insertion delay.

The APB domain captures on one ``scan_clk`` pulse, which the 40 ns rule places after both pulse pairs.
``scan_en`` may rise once that pulse has ended and the 60 ns have passed, and the next shift edge follows at least 40 ns later.

Paths between domains are not captured at speed. The ATPG setup must mask every capture over a path from another domain.
The capture-mode constraints (``constraints/capture.sdc``) give the reason for each crossing.

Exit
----

1. With ``scan_en`` at 0 and at least 60 ns after its fall, lower ``scan_mode`` with ``scan_clk`` low. A fall of ``scan_en`` from shift starts one more capture.
2. The controllers pass the functional clocks again about three functional cycles later.
3. Assert all three resets with ``scan_mode`` at 0, and load the memories again, because test leaves the registers and the memory contents undefined
   (integration notes, Scan).

Machine-readable form
---------------------

``make handoff`` writes both files into ``scan/`` of the hand-off folder.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``varazze_awg.scan_chains``
     - a line per chain (index, ports, domain, length, shift enable, ``scan_out`` polarity),
       then a line per flip-flop from ``scan_in`` to ``scan_out`` with its position, instance name and load and unload polarity
     - ``handoff/scan_chains.tcl``, which traces the chains in the final database from ``scan_out`` back to ``scan_in``
   * - ``varazze_awg.scan_protocol.json``
     - this protocol: rules, entry and exit steps, shift timing and cycle count, capture edges of each domain, domains and chains
     - ``handoff/scan_protocol.py``, from the chain file, the three mode SDCs and the controllers' ``WAIT_CYCLES`` in ``rtl/varazze_awg.v``

Every time in the JSON file is in ns. The instance names are those of the Verilog netlist, without the escape character.

Check
-----

``make handoff-scan-power-check`` runs ``handoff/scan_check.py`` on the protocol, the chain file and a netlist written from the same database.
It traces every chain again in the netlist, through buffers, inverters and the ``scan_out`` gate, and fails when any of the following does not hold:

* the netlist has as many ``scan_in`` ports as the protocol has chains,
* each chain reaches its ``scan_in`` with the protocol's length, domain, ``scan_out`` polarity and shift enable,
  the domain of a flip-flop being the clock unit that its clock pin leads back to,
* every scan flip-flop is on exactly one chain,
* the chain lengths of each domain are within 10% of each other, and each domain's chain count is within one of its share of the flip-flops,
* the shift covers the longest chain,
* the chain file lists the same flip-flops in the same order and with the same polarities,
* an Icarus simulation of ``clock_controller`` from ``rtl/`` with each domain's ``WAIT_CYCLES``, at three phases of the functional clock,
  gives exactly two half-period pulses at the protocol's launch and capture edges.

The same target runs ``handoff/scan_power_cases.sh``, which must see each bad case turned down.

.. list-table::
   :header-rows: 1

   * - Case in ``tests/cases``
     - Fault
     - Turned down by
   * - ``handoff_scan_mixed.v``
     - an APB flip-flop in a dac chain
     - ``scan_chains.tcl`` and ``scan_check.py``
   * - ``handoff_scan_unbalanced.v``
     - dac chains of 2 and 3 flip-flops
     - ``scan_check.py``
   * - ``handoff_scan_long.json``
     - a chain length one too long in the protocol
     - ``scan_check.py``
   * - ``handoff_scan_swapped.chains``
     - two flip-flops swapped in the chain file
     - ``scan_check.py``
   * - ``handoff_scan_early.json``
     - launch and capture edges two cycles early
     - ``scan_check.py`` (simulation)
   * - ``handoff_scan_unreadable.v``
     - a netlist statement that cannot be read
     - ``scan_check.py``

``handoff_scan_small.v``, with its protocol and chain file, is the good case that both scripts must accept.

On the database and netlist of run r7 every item passed (16 chains traced, 8,148 scan flip-flops on chains, each dac and adc chain with its controller's shift enable, launch and capture edges 20 and 21 for dac and 12 and 13 for adc at each phase).
The check does not cover the tester rules themselves, which the clock-controller simulation (``tests/occ``) exercises, nor shifting through the chains,
which the scan shift simulation (``tests/scan``) does. No ATPG tool has read the protocol.
