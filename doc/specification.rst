Varazze-AWG specification
=========================

Varazze-AWG is the digital generator of a two-band arbitrary waveform generator.
Each band reads complex samples from a segment memory, filters them with a symmetric crossover FIR,
rotates them by an NCO, adds two pilot tones and drives a registered 12-bit offset-binary I and Q DAC word with a marker,
one sample every ``dac_clk`` cycle. The two DAC pairs are LO-mixed outside the block into two adjacent 1 GHz bands.
A loopback estimator measures the four pilots on a 12-bit ADC word, and a PI loop for each band corrects the band's frequency,
and through it its phase, so that the pilots stay on their programmed references.
Control is APB3. The block is built in ASAP7 as one flat level.

What is seen at the ports and registers is defined in the interface manual (``doc/interface.rst``),
which is binding for the testbench and the reference model.

Levels
------

There is one level, ``varazze_awg``, named after its top module, and it is flat.
At about 50,000 cells a flat run to GDS takes about two hours on eight threads.
The two bands are identical, but each is tied to one segment memory and to one group of output pins,
and a hardened band would split the ``dac_clk`` tree and its skew budget across a boundary.
The sign-off configuration is ``signoff/varazze_awg.toml``. It includes the locked limits in ``signoff/varazze_awg.limits.toml``.

Clocks, resets and modes
------------------------

Domains
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - Reset
     - Contents
   * - dac
     - ``dac_clk`` through ``u_occ_dac``
     - ``dac_rst_n``
     - sequencer, both band pipelines, dac-domain registers, segment, plan and sequence memories
   * - adc
     - ``adc_clk`` through ``u_occ_adc``
     - ``adc_rst_n``
     - capture, Goertzel bank, CORDIC, tracking loops, adc-domain registers, capture memories
   * - apb
     - ``apb_clk`` through ``u_apb_clk_mux``
     - ``apb_rst_n``
     - APB bridge, staging lanes, APB-domain registers

The three functional clocks are mutually asynchronous. ``scan_clk`` clocks all scan chains in shift and the APB domain in capture.
SDC clock names equal the port names, and no generated clocks are used.

Resets
~~~~~~

Each reset port drives a reset synchronizer (``reset_sync``) in its domain.
The port asserts the synchronizer's first two flip-flops asynchronously.
After the port is released, a counter holds the reset for ``STRETCH`` more cycles, which in each domain add up to at least three ``apb_clk`` periods
(interface manual, Clocks, resets and modes). In 30 ns the slowest domain's two-stage synchronizer always sees a reset of another domain.
Without the stretch, a 2 ns pulse on ``dac_rst_n`` gives about 4 ns of internal reset, which the APB side usually misses.

The stretched reset then passes through two plain flip-flops, so the internal reset ``rst`` is a flip-flop output that is synchronous to the domain clock at both edges.
This is needed because an asynchronous assertion reaching synchronous logic in mid-cycle can reset the upper flip-flops of a memory address but not the lower ones,
and the write in that cycle then goes to the wrong word.
All other registers use ``rst`` synchronously, since ASAP7 scan flip-flops have no asynchronous reset.
While ``scan_mode`` is 1, ``rst`` is held inactive at the input of the two plain flip-flops.
The reset synchronizers and the registers inside the clock controllers are not on scan chains.

In each domain the first clock edge after the reset port falls loads the first plain flip-flop and the second loads ``rst``,
so the registers that reset, the DAC port registers and the bridge's output registers among them, take their reset value at the third edge after the fall.
They hold it for the whole stretched reset.

A reset of one domain alone leaves the other two running.
The outcomes seen at the ports are listed in the interface manual (Clocks, resets and modes, and APB access).
They follow from the behaviour below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Inside the domain
     - At the crossings
   * - ``apb_rst_n``
     - At the third ``apb_clk`` edge after the fall the bridge returns to idle and drops any request.
       Staging lanes and the APB-domain registers return to 0.
       After the reset the bridge waits for each acknowledge to be low before it raises a new request.
       The port registers and the taken flag are not reset, so an access phase held across the reset is known as a transfer already taken.
       The bridge ends it with ``apb_pslverr`` in the first cycle after the reset and sends no request.
     - A dac or adc receiver that has already taken a command performs it but does not acknowledge the withdrawn request,
       and waits for the request to be low before it takes another one.
   * - ``dac_rst_n``
     - The sequencer stops and the dac-domain registers return to their reset values.
       The DAC words are mid-scale (0x800), and the markers, the correction in effect and both correction phases are 0.
       Memory contents are kept.
     - The bridge sees the dac reset flag through a two-stage synchronizer and ends with ``apb_pslverr`` each dac access that starts or is in flight while the flag is set.
       The adc side's correction sender sees the same flag. It abandons a transfer in flight and sends its latest word again after the reset.
   * - ``adc_rst_n``
     - The estimator stops and the adc-domain registers return to their reset values. Both capture memories become free and keep their contents.
     - The bridge treats adc accesses in the same way.
       The correction sender leaves reset with a zero word pending, so the dac domain stops applying the old correction.

No port accepts a transfer while the logic behind it is in reset.
The bridge refuses an access whose domain's reset flag is set when it starts, and sends no request.
A receiver in reset ignores its request, and after its reset it waits to see the request low before it accepts a new one,
so a request raised before the reset is not performed twice.

Every crossing keeps its held request and response data out of reset, and loads them only while its handshake is idle.
A reset of one side therefore cannot change data that the other side is still taking.
A crossing access takes effect in its domain when the receiver performs the command, just before it raises its acknowledge.
The bridge completes the access two ``apb_clk`` cycles after it has seen the acknowledge, and only if the domain's reset flag is still clear then.
The two cycles let a reset that starts as the acknowledge is raised reach the bridge through the reset-flag synchronizer,
since the acknowledge and the reset flag can pass their synchronizers a cycle apart.

Modes and clock controllers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The modes (func, shift and capture) and the tester's rules are given in the interface manual (Modes).

``dac_clk`` and ``adc_clk`` each pass through an on-chip clock controller (``clock_controller``) ahead of their tree.
The controller contains two clock-gating cells whose outputs are ORed, one on the functional clock and one on ``scan_clk``.

* The scan-side gate is enabled by ``scan_mode``, ``scan_en`` and a flag that the functional side has stopped with its last pulse complete.
  No register on ``scan_clk`` lies in the path of this enable, because ``scan_clk`` may be idle.
  The gate's latch is transparent only while ``scan_clk`` is low, so the gate can open only in a low phase of ``scan_clk``.
* The functional-side enable comes from a small state machine clocked by the raw functional clock.
  It takes ``scan_mode`` and ``scan_en`` through two-stage synchronizers, and no domain reset clears it.
  In func the enable follows the synchronized ``scan_mode`` alone, so the output is known a few functional cycles after power-up without any reset.
  In shift the enable is 0.
  In capture the state machine waits ``WAIT_CYCLES`` cycles after the synchronized fall of ``scan_en`` (the wait given in the interface manual, Modes),
  enables exactly two cycles, and then holds the enable at 0 until ``scan_en`` rises again.
* The stopped flag is set once the functional enable has been 0 for a full cycle.
* The shift enable of the domain's scan flip-flops (``scan_shift``) is the AND of ``scan_mode``, ``scan_en`` and the stopped flag.
  It rises only once the functional clock has stopped, so the functional edges that the controller still passes after a joint rise of
  ``scan_mode`` and ``scan_en`` capture instead of shift. It falls with ``scan_en``, 16 ns of functional cycles ahead of the launch pulse.
  The AND is a kept cell (``u_shift_and``) with no load in the RTL, and the flow connects the SE pins to it.
  The path from the stopped flag to the SE pins is bounded at 5 ns in shift, because the tester leaves 40 ns after a change of ``scan_en``
  before the next ``scan_clk`` edge, and it has no hold requirement, because the enable falls with ``scan_en`` before the flag can fall.
  ``tests/occ`` checks in simulation that no functional edge reaches the domain while the shift enable is 1.

The wait covers the ``scan_en`` tree. Shift timing allows that tree 5.7 ns from the port
(the 10 ns shift period less the 4 ns input budget and 0.3 ns of uncertainty),
while without the wait the launch pulse would come only two or three functional cycles after ``scan_en`` falls at the port.
A capture in the adc domain then ends about 26 ns after ``scan_en`` falls (three cycles of synchronization, the wait and two pulses).
This is inside the time that the tester rules keep ``scan_en`` low, and before the first ``scan_clk`` edge that they allow in capture.

The APB domain has a plain clock mux (``clock_mux``) selected by the static ``scan_mode``.
Paths between domains are not captured at speed. The capture-mode constraints exclude each one with its reason.

Scan
~~~~

Scan uses 16 chains. Each chain holds registers of one domain only.
Chains are allotted to the domains in proportion to their flip-flop counts after synthesis (about 10 dac, 4 adc and 2 apb chains),
and the chain lengths within a domain differ by less than 10%.
An odb script swaps the flip-flops for scan flip-flops after the floorplan and stitches the chains by location after global placement,
because the flow's ``scan_replace`` does not work on ASAP7. The ASAP7 scan flip-flop has only an inverted output, so the chains invert.
No chain ends on the first stage of a synchronizer.
The scan ports stand in the RTL with ``scan_out`` tied to 0, and the stitching connects them.

Structure
---------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instance
     - Placed
   * - dac clock controller
     - ``clock_controller``
     - ``u_occ_dac``
     - centre column, at the branch point of the ``dac_clk`` tree
   * - adc clock controller
     - ``clock_controller``
     - ``u_occ_adc``
     - at the ``adc_clk`` pin
   * - APB clock mux
     - ``clock_mux``
     - ``u_apb_clk_mux``
     - centre column
   * - reset synchronizers
     - ``reset_sync``
     - ``u_rst_apb``, ``u_rst_dac``, ``u_rst_adc``
     - beside the logic of their domain
   * - APB bridge and staging lanes
     - ``apb_bridge``
     - ``u_apb``
     - centre column, below the plan and sequence memories
   * - sequencer, dac-domain registers, access channel and correction receiver
     - ``dac_core``, ``sequencer``, ``dac_regs``
     - ``u_dac``
     - centre column
   * - band 0 and band 1 pipelines
     - ``band_pipeline``
     - in ``u_dac``
     - band 0 between ``u_seg_ram0`` and the centre column, band 1 between the centre column and ``u_seg_ram1``
   * - capture, Goertzel bank, CORDIC, tracking loops, adc-domain registers
     - ``adc_core``, ``capture_ctrl``, ``goertzel_bank``, ``cordic_vector``, ``tracking_loop``, ``adc_regs``
     - ``u_adc``
     - strip above the keep-out
   * - memories
     - ``seg_ram``, ``plan_ram``, ``seq_ram``, ``cap_ram``
     - see Memories
     - see Floorplan

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
     - Modules
   * - register and memory accesses from APB to dac
     - four-phase request and acknowledge, held request data, response data held until taken
     - ``apb_bridge``, ``access_rx`` (256-bit write data)
   * - register accesses and capture reads from APB to adc
     - the same
     - ``apb_bridge``, ``access_rx`` (32-bit write data)
   * - corrections of both bands from adc to dac, as one 48-bit word
     - request and acknowledge with a held word, the newest word sent next
     - ``word_tx``, ``word_rx``
   * - internal reset of each domain into the others
     - two-stage synchronizer of the raw internal reset
     - ``sync_2ff``
   * - ``apb_rst_n``, ``dac_rst_n``, ``adc_rst_n``
     - reset synchronizer with stretch
     - ``reset_sync``
   * - ``scan_mode`` and ``scan_en`` into each functional clock
     - two-stage synchronizer on the raw functional clock
     - ``sync_2ff`` in ``clock_controller``

Request and data paths of the crossings are bounded in the constraints to one period of the receiving clock,
so the held data have settled when the synchronized request is seen. Each bound has its reason in the SDC.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Clock
     - Contents
   * - ``u_seg_ram0``, ``u_seg_ram1``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - ``dac_clk``
     - four complex samples a word, 16-bit I and Q
   * - ``u_plan_ram``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - ``dac_clk``
     - 64 frequency plans, 128 bits for each band
   * - ``u_seq_ram``
     - ``fakeram7_64x28``
     - 14.63 x 6.0
     - ``dac_clk``
     - 64 sequence entries
   * - ``u_cap_ram0``, ``u_cap_ram1``
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - ``adc_clk``
     - raw loopback words, two 12-bit samples a word

Every memory is single-port and clocked by one domain. APB reaches it only through that domain's access channel, so no memory clock is ever switched.
Each macro sits behind a wrapper that registers its read data at the pins.
A read issued in cycle t gives data from cycle t + 2, and the register holds them until the next read.
The wrappers of ``fakeram7_64x256`` and ``fakeram7_64x28`` need simulation models in ``sim/``, because the kit ships none.

The macros have a typical timing view only (218 ps clock to output, 50 ps setup and hold).
It is derated by 10% at all corners, which gives 240 ps clock to output and 55 ps setup and hold.
Timing figures that rest on this view are estimates.
Because the read data are registered at the pins, the macro's delay shares its cycle only with a short wire,
and the 128-bit segment word fans out to the four sample lanes from that register.
All pins are on the west edge on M4 (east when mirrored), and each input needs room for hold buffers close to the pin edge.
For IR analysis the macros draw 4 mW (segment), 3 mW (plan) and 1 mW (sequence and capture).

Datapath
--------

A band works on one complex sample every ``dac_clk`` cycle, with no stall.
At the slow corner a 1 ns cycle with 30 ps uncertainty and 5% derate leaves roughly 800 ps of logic a stage.
A stage holds about one of these: half of a 16-by-16 multiplier, a 32-bit add, a 17-bit pre-add, half of a 512-entry table lookup, or rounding and saturation.

1. Sequencer. It prefetches the next sequence entry and its plan word while the current entry plays, so entries follow without a gap.
   A sequence read and a plan read each take two cycles through their registered wrappers, so the shortest entry that can follow another without a gap is two words (8 cycles).
   Both segment memories are read at the same address once every four cycles, and APB accesses take the other three.
   Prefetch has priority over APB at the plan and sequence memories.
2. Serializer. The 128-bit word from the wrapper register is split into four samples, one a cycle, in lane order.
3. FIR. A symmetric FIR with ``FIR_TAPS`` taps filters I and Q with 16-bit coefficients.
   Symmetric pairs are added before the multipliers, so 5 taps use three multipliers a rail, each split over two stages.
   Coefficients change with the first sample of a new entry.
4. NCO and rotator. A 32-bit phase accumulator adds the plan's frequency word, and a second 32-bit accumulator, the correction phase, adds the band's correction.
   Each accumulator loop is one adder. Their sum addresses a quarter-wave table of 512 16-bit entries by its top 11 bits,
   which puts the phase truncation spurs near 66 dBc. The table takes two stages and the complex rotator three.
   This is the table-addressed NCO of *Coded pilot synchronization in wide band sub-THz communication systems*, section 2.6.
5. Pilots. Each band has two pilot oscillators whose frequency words come from the dac-domain registers ``PILOT_FREQbk``, not from the plan.
   A plan change therefore does not move the pilot phases. With pilots from the plan, plans at 0.05 and 0.10 and at 0.06 and 0.11 cycles a sample
   would leave a 72 degree pilot offset after a 20-sample entry, which the loop would then remove from the waveform.
   The correction phase is added to each pilot's phase ahead of its table, so the pilots move with the correction and the loop is closed.
   The pilot amplitude of 65 LSB puts the tones 30 dB below the 12-bit full scale.
6. Output. The sum is rounded, saturated to 12 bits, turned into offset binary by inverting bit 11, and registered at the port.
   The marker travels with the first sample of each entry.
   Samples of both bands with the same index leave on the same cycle.

Estimator
~~~~~~~~~

The estimator runs on ``adc_clk`` and takes ``adc_data`` into a register at the port.

* Capture writes windows of raw words into the two capture memories.
  Each memory has a full flag that capture sets at the window end and software clears. Capture writes only into a free memory and counts the windows that it skips.
  This is needed because a 512-sample window lasts about 1 us, while reading a memory over APB takes tens of microseconds.
* Four Goertzel bins, two for each band's pilots, update every sample. Each bin's loop (a 12-by-20-bit multiply and a three-input add) closes in one ``adc_clk`` cycle,
  and nothing else is placed in that loop.
  The window length and the input shift are bounded in the interface manual so that the 20-bit state cannot overflow.
* At each window end the four bins' results pass in turn through one pipelined CORDIC, which gives magnitude and phase.
  It may take two iterations a 2 ns stage.
* For each band a tracking loop forms the phase error from the two pilot errors as a circular mean, and filters it with a PI loop
  (*Coded pilot synchronization in wide band sub-THz communication systems*, section 2.5.1).
  The pilot difference D is kept modulo two turns and the error is e1 + D/2.
  A mean taken from the wrapped difference alone jumps by 180 degrees whenever the pilots drift through a wrap.
  With a 10 ppm offset between the ADC and DAC clocks, pilots at 50 and 150 MHz drift apart by 1 kHz, which gives such a jump every millisecond.
* A band that is disabled, or whose pilots are not both at or above its magnitude threshold, is held. Its error is forced to 0, so the proportional term adds nothing and the correction stays at the integrator's value.
* Both bands' corrections go to the dac domain as one word, and both bands switch on the same ``dac_clk`` cycle.

Tracking-loop latency
~~~~~~~~~~~~~~~~~~~~~

The latency is counted from the last window sample at ``adc_data`` to the first output sample that uses the new correction.

.. list-table::
   :header-rows: 1

   * - Segment
     - Stages
     - Planned
     - Allowed
   * - ``adc_clk``
     - input register, last bin update, result, CORDIC of four bins, error, PI, launch
     - 24 cycles
     - 30
   * - ``dac_clk``
     - two-stage synchronizer, capture, correction register, correction accumulator, phase sum, table (2), rotator (3), pilot sum and rounding, output register
     - 14 cycles
     - 16

The two spare ``dac_clk`` cycles cover the unknown phase of the request at the synchronizer.

Floorplan
---------

Outline
~~~~~~~

The die is a 1.6:1 rectangle, wide. Utilization is the area of standard cells (taps, ties, buffers and clock cells included, fill and decap left out)
and macros over the core area less the keep-out, measured on the routed design.
The sign-off command's ``utilisation_pct`` divides by the whole core, so it reads about 4 points lower on the first outline.

The outline is derived from the synthesized area. The plan estimated 6,000 um2 of netlist cells;
the first synthesis at ``FIR_TAPS`` = 3 gave 11,319 um2 (96,696 cells), so the outline follows the synthesized figure.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan estimate (um2)
     - Synthesized (um2)
   * - netlist cells
     - 6,000
     - 11,319
   * - growth through scan, repair and the clock tree (15%)
     - 900
     - 1,698
   * - macros (2 x 1,404.5 + 1,556.1 + 87.8 + 2 x 351.1)
     - 5,155
     - 5,155
   * - total
     - 12,055
     - 18,172
   * - core less keep-out at 53%
     - 22,745
     - 34,287

With a core height H, a width of 1.6 H and a keep-out of (H/3) squared, the free area is 1.489 H squared.
The plan's estimate gave H = 123.6 um (198 by 124 um). The synthesized area gives H = 151.7 um, and ``flow/floorplan.tcl``
makes the die 245.4 um by 153.4 um with a keep-out of 51.0 um on a side, including a margin of four rows (1.08 um) around the core.
The outline is fixed at RTL freeze from the routed cell area of the first full pass, and runs from r3 on use it.

The routed design of run r2 has 12,630 um2 of standard cells (taps, buffers and clock cells included, fill and decap left out)
and 5,155 um2 of macros, 51.9% of the first outline's core less keep-out. At 53% the core less keep-out must be 33,557 um2.
With the core inset by 1.08 um on every side and the keep-out's side a third of the die height H, that area is
(1.6 - 1/9) H squared - (5.2 - 2/3) 1.08 H + 3 (1.08) squared, which gives H = 151.74 um once the core height is rounded to whole rows.
The outline at RTL freeze is therefore 242.784 um by 151.740 um (1.6:1), a die area of 36,840 um2, with a keep-out of 50.76 um on a side.
``scripts/outline.tcl`` computes it from a routed database. ``flow/floorplan.tcl`` sets the die height to 151.74 um, and every
macro position, the keep-out, the centre column and the pins follow from it. The die area is a locked goal (at most 36,850 um2).

PLL keep-out
~~~~~~~~~~~~

The ``dac_clk`` PLL is placed in a square keep-out in the south-east corner, a third of the die height on a side.
Its side is rounded up to whole rows above the core margin, 1.08 um and 184 rows, which gives 50.760 um against a third of 151.740 um (50.580 um).
Its west face is at x = 192.024 um and its north face at y = 50.760 um, so the rows, rails and straps that end at its faces stay outside the square.
It carries a placement blockage and a routing blockage on M1 to M5. No cell, rail or strap of the block is inside it on M1 to M7,
so only M6 and M7 signals cross it. The M8 and M9 supply mesh passes over it.

Macros and logic
~~~~~~~~~~~~~~~~

Data flow from north to south.
``u_seg_ram0`` is flush with the west and north core edges, mirrored so that its pins face east into band 0.
``u_seg_ram1`` is flush with the north edge just west of the strip above the keep-out, with its pins facing west into band 1.
On the RTL-freeze outline its pin face is at x = 175.574 um, and that of ``u_seg_ram0`` at 17.800 um.

The centre column stands midway between the two pin faces, at x = 96.687 um, not at the die centre.
It holds ``u_plan_ram`` and ``u_seq_ram`` side by side at the north edge, with the sequencer, the APB bridge and the access channels below them.
The plan memory faces west and the sequence table east, so that their pin fields use different channels.
With the column at the die centre, band 1 would get under half of band 0's area (about 4,300 against 9,100 um2).
The plan word is read once an entry, ahead of the entry, so its route to the far band has a full register stage and is not critical.
Band 0 fills the area between ``u_seg_ram0`` and the column, and band 1 the area between the column and ``u_seg_ram1``,
each ending in its output registers along its part of the south edge.

The estimator fills the strip above the keep-out (50.8 um by 101 um on the RTL-freeze outline), next to the loopback port.
Its two capture memories stand side by side at the strip's north edge, which leaves the strip's lower part to the estimator logic.
``u_cap_ram0`` is at the strip's west side with its pins facing east, and ``u_cap_ram1`` at the east core edge with its pins facing west,
so that the estimator logic lies between their pin faces and above the keep-out.

Every macro has a halo. The channels between macros and between a macro and the core edge carry placement blockages,
so that no logic is placed where routes leave a macro's pin face.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
   * - ``dac0_i``, ``dac0_q``, ``dac0_mark``
     - south, from the west edge to the centre column
   * - ``dac1_i``, ``dac1_q``, ``dac1_mark``
     - south, from the centre column to the keep-out
   * - ``dac_clk``
     - the keep-out's west face, at mid-height, on M6
   * - ``adc_clk``, ``adc_data``
     - east, between the keep-out and ``u_cap_ram1``
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - north, between ``u_seg_ram0`` and the centre column
   * - ``scan_clk``
     - north, directly above ``u_occ_dac``
   * - APB ports, ``apb_clk``, the three reset ports
     - north, between the centre column and ``u_seg_ram1``

The DAC outputs, the loopback data and the APB signals are registered at the port.
The 50 DAC output registers form one balanced group on the ``dac_clk`` tree.

Power grid
~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry power only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Pitch of a ``VDD`` and ``VSS`` pair
   * - M1, M2
     - rails on every row
     - 0.54 um
   * - M5 (vertical)
     - 0.12 um straps
     - 2.7 um
   * - M6 (horizontal)
     - 0.288 um straps
     - 5.4 um
   * - M7 (vertical)
     - 0.544 um straps
     - 21.6 um
   * - M8 (horizontal)
     - 1.6 um straps
     - 5.4 um
   * - M9 (vertical)
     - 1.6 um straps, the block's supply pins
     - 10.8 um

The macros' supply pins are M4 rails across each memory, joined by the core's M5 straps, which cross every memory at least three times a net.
M5 and M6 are as sparse as the drop allows, since signals use them. M8 and M9 are dense because they take no signal track:
with M8 and M9 every 21.6 um, the north-edge memories drew their current through about 10 um of a single M7 strap, and the drop there missed 3% (runs r2 and i1).
The IR analysis feeds the mesh at the bump sites that the integration notes require (Supply and bumps), on M9, not along whole straps.

Clock trees
~~~~~~~~~~~

The ``dac_clk`` pin is on the keep-out's west face, at about (192.1, 25.4) um on the RTL-freeze outline.
The farthest sink is the clock pin of ``u_seg_ram0`` near the north-west corner, about 243 um away in Manhattan distance,
and the insertion target includes the controller, in func and capture from ``dac_clk`` and in shift from ``scan_clk``.
A controller at the pin (about 70 ps) followed by a 300 ps tree would give about 370 ps, over the target.

The dac controller therefore sits in the centre column at about mid-height, where the routes to the farthest band 0, band 1 and memory sinks are all between 120 and 140 um long.
A buffered trunk on upper layers with a non-default rule brings ``dac_clk`` from the pin to it (about 120 um), and ``scan_clk`` comes straight down from its pin above (about 60 um).
The planned split is 80 ps from the pin to the controller, 55 ps in the controller and 200 ps from the controller to the farthest register,
335 ps in all, which leaves 15 ps of margin.
Controller gates and clock buffers are SLVT, and clock wires are estimated on M5 and M6, because the platform's default clock-wire resistance is well above that of M5.

The adc controller sits at the branch point of its own tree, near the centre of the ``adc_clk`` registers, at about (157.6, 97.6) um on the RTL-freeze outline.
It was first placed at the ``adc_clk`` pin on the east edge, but the domain's registers spread from x = 23 to 243 um (run p5),
so in shift ``scan_clk`` had to come about 200 um from its pin to the controller before a tree that already spanned the die,
and shift insertion came to 431 ps against 350 (run c1).
At the branch point both trunks feed the same tree: ``adc_clk`` comes about 100 um from its pin and ``scan_clk`` about 120 um from its pin,
each with two buffers on the ``dac_clk`` trunk's non-default rule.
On the final layout the ``adc_clk`` insertion is 301.8 ps in func and 344.5 ps in shift (run r14).

The tree builder leaves some leaves wider than its clustering diameter, and where a domain's sinks spread far, as the ``adc_clk`` sinks do from the capture memories
to the estimator, it leaves tree nets of about 100 um with up to 13 leaf buffers on one BUFx12. The tree stage therefore bounds every net of the built tree,
on placement estimates at the slow corner, before it legalizes the tree and repairs timing.

.. list-table::
   :header-rows: 1

   * - Net
     - Bound
     - Action
   * - leaf (drives registers or an SRAM)
     - 45 ps at the slowest sink, or a sink more than 45 um from the driver
     - the loads more than 30 um away, on each side, move to a copy of the driver at their centre
   * - tree net (drives buffers)
     - 75 ps at the slowest buffer input
     - as for a leaf, and a BUFx12 driver becomes a BUFx16f
   * - tree net longer than 90 um
     - none
     - double width and spacing on M5 to M7, the trunk's rule

A copy is fed from the driver's own input net, so no sink gets an extra level. The bounds come from the routed trees of run r7, where extraction read leaves
up to 1.6 times and tree nets up to 1.2 times the placement estimates, and the leaves over 55 ps had their farthest sink 51 to 62 um away.
They keep every clock net under 55 ps at a leaf and 90 ps in the tree after routing, which the ECO stage checks.
A long net's wire sets its slew, and extraction read the 126 um ``adc_clk`` net at 1.28 times its estimate (run c6), hence the wider rule on long nets.
A tree bound of 65 ps split so many nets that the copies loaded the ``dac_clk`` root, and the ``dac_clk`` skew rose from 41.2 to 69.1 ps at the tree stage (run c7).
The registers inside each controller hang on the end of its trunk, so they get a clock buffer of their own among them,
which keeps their clock slew within 60 ps at the typical corner.
Memory clock pins are balanced with the registers that talk to them.

Spare cells
~~~~~~~~~~~

The block carries spare cells, so that a fix found after tape-out can be made in the metal layers alone.
``flow/spares.tcl`` makes them in the placement stage, after global placement and before legalization, in groups that all hold the same set.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - In all
     - Meant for
   * - ``INVx1``
     - 6
     - 174
     - a polarity, the select of a multiplexer, AND and OR from NAND and NOR, a constant 1
   * - ``NAND2x1``
     - 5
     - 145
     - a term added to or removed from an enable, a valid or a write strobe
   * - ``NOR2x1``
     - 5
     - 145
     - the same for active-low terms, and a clear or hold condition
   * - ``XOR2x2``
     - 3
     - 87
     - a compare or decode bit, such as a terminal count that is off by one, and a conditional inversion
   * - ``AOI21x1``
     - 2
     - 58
     - a term added to an existing condition in one stage, such as the set of a state bit
   * - ``OAI21x1``
     - 2
     - 58
     - the same for the clear of a state bit
   * - ``AO22x1``
     - 3
     - 87
     - a two-input multiplexer (with an inverter on the select), for a field taken from the wrong source or a bypass
   * - ``BUFx2``
     - 2
     - 58
     - a rewired net that has become long, and a hold delay
   * - ``SDFHx1``
     - 4
     - 116
     - a missing pipeline stage, a register bit, or a two-stage synchronizer on a crossing
   * - ``TIELOx1``
     - 1
     - 29
     - the group's inputs

The set holds 957 cells (about 1% of the block's 103,883 cells in run r14) and 119.7 um2.
The fixes that a block of this kind usually needs after tape-out are small changes to control logic:
a qualifier missing from an enable or a handshake, a compare that is off by one, a field taken from the wrong source, a wrong polarity,
or a register or synchronizer stage missing at a crossing. NAND, NOR and inverters can build any of them.
The AOI, OAI, XOR and AO22 cells build the common ones in fewer cells and levels, which matters at 1 GHz,
and four flip-flops in a group give a two-stage synchronizer or a short pipeline step. A change to a wide datapath cannot be made from spares.

The logic spares are LVT, because a fix wired through a spare has a longer wire than the cell that synthesis would have placed,
and SLVT would add to the share that the targets limit. The flip-flops are the scan flip-flop of every functional register,
so that one added by a fix can be stitched into a chain of its domain like any other.

.. list-table::
   :header-rows: 1

   * - Groups
     - Place
   * - 26 grid groups, ``spare_c<column>r<row>_*``
     - the core is divided into 8 by 5 equal cells (30.08 by 29.92 um), and a group stands at the centre of every cell whose centre lies
       at least 3 um outside the macros' 2 um halos and the keep-out. The centres of the other 14 cells lie on or beside a macro or in the keep-out.
   * - ``spare_dac_out_*``
     - the centre of the 50 DAC output registers, at the south edge where band 0 meets band 1
   * - ``spare_apb_regs_*``
     - the centre of the APB bridge's registers (``u_apb``), east of ``u_plan_ram``
   * - ``spare_corr_rx_*``
     - the centre of the correction receiver (``u_dac.u_corr_rx``) in the centre column

Every input is tied to the group's ``TIELOx1``, the flip-flops' clock, scan enable and scan input too, and every output is left unconnected.
One tie cell drives the 68 inputs of its group within a few microns. Neither the Liberty views nor the constraints set a fanout or capacitance limit on it.

The gates and the tie cells are dont_touch, so that repair and buffering in later stages leave them as they are.
Because ``global_connect`` skips dont_touch cells (ODB-0383), their supply pins are connected when they are made.
The flip-flops are not dont_touch, because the tree builder stops with ODB-0370 when it has to reconnect the clock pin of a dont_touch flip-flop.
Their clock pins are tied low, not on a clock net, so the tree builder does not take them as sinks.
They are on no scan chain, and the floorplan check, the scan shift simulation and the hand-off scan checks leave out flip-flops named ``spare_*``.
An ECO that uses a spare clears its dont_touch first, since OpenDB refuses to reconnect or destroy a dont_touch cell.

The spares add 0.36 points of utilization. The routed design of run r14 stands at 53.4% (12,735 um2 of cells and 5,155 um2 of macros over 33,524 um2),
within half a point of 53%, and every spare kept its inputs tied and its outputs open through repair, the tree stage, routing and the ECO stage.
The floorplan check counts the groups and the cells in each. It holds every grid group within 3 um of its site,
neighbouring grid groups within the pitch plus 3 um, and each of the other three groups within 10 um of the centre of its registers,
and it checks the tie and dont_touch rules. On a database from global placement, which has no spares yet, it reports them as not checked.

Output format
-------------

The four DAC words leave in offset binary, and a dac reset sets them to mid-scale (0x800) (interface manual, Band sample path).
The sign bit of each word is inverted ahead of its port register, so the register resets to 1 in bit 11,
and the path from the register to its port is the same for all twelve bits.

Size
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (estimate)
   * - two bands (serializer, FIR with 5 taps, NCO and tables, rotator, pilots, output)
     - 37,000
   * - sequencer and plan registers
     - 1,200
   * - estimator (capture, Goertzel bank, CORDIC, tracking loops)
     - 9,400
   * - APB bridge, registers, access channels
     - 3,000
   * - clock controllers, clock gates, reset synchronizers
     - 200
   * - total
     - about 50,800

Each further symmetric tap pair adds about 3,600 cells a band, so 3 taps give about 43,600 cells and 7 taps about 58,000.
``FIR_TAPS`` is set at the first synthesis to the value that comes nearest 50,000 cells, and it must stay odd and between 3 and 7.
The throughput does not depend on it.

The estimate above was about half the measured size. With ``FIR_TAPS`` at 3, the value nearest 50,000, the design synthesized to
84,553 cells with the first synthesis settings (run s1) and 96,696 with the settings of the trial netlist (run p5), and about 103,000 cells
were placed and routed (run r2). Each band takes about 27,000 cells and the estimator about 21,000, most of it in the pipelined CORDIC
and the tracking pipeline, which the 30-cycle tracking latency needs. Each further tap pair measured about 3,500 cells a band (runs p1 and s1).
The planned size is therefore corrected to about 100,000 cells at ``FIR_TAPS`` 3, which is the figure that the limit ``cells`` states.
``FIR_TAPS`` stays at 3, and no function is padded or cut.

Logic cells are LVT and RVT, with SLVT allowed where timing needs it. Clock buffers and controller gates are SLVT, and SLVT stays at most 35% of cells.

Targets
-------

Timing is signed off at SS (0.63 V, 100 C) with 5% OCV on cells and nets, and hold also at FF.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Measured by
   * - setup uncertainty
     - 30 ps on ``dac_clk``, 50 ps on ``adc_clk``, 300 ps on ``apb_clk`` and ``scan_clk``
     - sign-off command
   * - hold uncertainty
     - 10 ps on all clocks
     - sign-off command
   * - output delay at DAC and marker ports
     - 400 ps
     - sign-off command
   * - input delay at the loopback port
     - 800 ps
     - sign-off command
   * - input and output delay at APB ports
     - 5 ns
     - sign-off command
   * - input and output delay at scan ports
     - 4 ns
     - sign-off command
   * - derate on the macros' typical-only view
     - 10%
     - sign-off command
   * - skew in each fast domain
     - at most 80 ps
     - skew and insertion script
   * - insertion delay in each fast domain, controller included
     - at most 350 ps
     - skew and insertion script
   * - SLVT share
     - at most 35% of cells
     - SLVT script
   * - static IR drop
     - at most 3% on each rail
     - sign-off command
   * - utilization
     - 53% by the definition in Floorplan
     - floorplan check
   * - routing layers
     - signals on M1 to M7, supply on M8 and M9
     - sign-off command, floorplan check
   * - scan chains
     - 16, one domain each, lengths within 10% in a domain
     - floorplan check, scan shift simulation
   * - throughput
     - one sample per band per ``dac_clk`` cycle
     - workload bench run
   * - tracking-loop latency
     - see Tracking-loop latency
     - ``estimator`` bench run
   * - clock controller pulses
     - two full-width pulses per capture, no short pulse at a mode change
     - clock-controller simulation

Worst paths and setup margin
----------------------------

``make worst-paths`` lists the three worst setup and hold paths of each mode at SS and FF on the final database.
Run r15's report, which gives the same paths as run r14's, is quoted in its record.

The worst setup path of run r14, +53.7 ps in func and capture at SS, runs from band 0's cosine table register ``u_dac.u_band0.u_sincos.cosine_q[4]``
into the rotator's multiplier, ``u_dac.u_band0.u_rotator.u_i_cos.pair_sum[1][16]``. It has 19 levels, 867.7 ps of cell delay, 15.8 ps of wire and 8.8 ps of skew.
The next one, +55.1 ps, runs from band 1's FIR output into its rotator. The rotator and FIR multipliers therefore limit setup, and the ECO stage's repair
found no setup path to mend (setup +53.7 ps before and after it). Hold is least in the capture memories' enable at FF (+7.9 ps, ``u_adc.u_capture.mem0_ce``
into ``u_cap_ram0``), in every mode.

None of the following is in the flow. For more setup margin they would be tried in this order:

#. SLVT swaps on the rotator and FIR multiplier paths, which have room under the 35% SLVT limit (15.2% used)
#. useful skew at the table and FIR output registers (earlier) and the multiplier registers (later), within the 80 ps skew target
#. beyond about 50 ps, a pipeline stage in the rotator multipliers, which is a change to the RTL

Verification
------------

The reference model (``model/``) and the self-checking testbench (``tb/``) are written from this specification and the interface manual,
not from the RTL. The testbench compares the output samples and register reads with the model.

.. list-table::
   :header-rows: 1

   * - Bench run
     - Covers
   * - ``workload``
     - both bands playing back-to-back entries with loops, one- and two-word entries and plan changes, compared bit for bit,
       with APB traffic to spare words, the throughput as a figure and the activity for power
   * - ``regs``
     - reset values and access types, staging and wide words, lane reads, unmapped and read-only errors
   * - ``entries``
     - back-to-back shortest entries, a segment word rewritten while it plays, plan and sequence-entry writes against prefetch,
       ``run`` = 0, the entry index wrap, the pilots across every plan change
   * - ``estimator``
     - Goertzel, CORDIC, error and PI results against the model, capture with full flags, slow reads while windows run,
       the skip count, the resend after a dac reset, the tracking-loop latency as a figure, and the latency of the first update
       after a dac reset at ten phases of the window grid
   * - ``track``
     - the closed loop through a model of the analog loopback, and a muted pilot
   * - ``track_r5``
     - a start at a 180 degree band error, and pilots drifting apart through a wrap of their difference
   * - ``reset_apb``, ``reset_dac``, ``reset_adc``
     - each reset alone, as a 2 ns pulse and as a long one, in mid-traffic and during an access to its domain, and an access in the first cycle after the reset ends;
       in ``reset_apb`` also an APB reset swept over a ``SEQ_CTRL`` write and a segment top-lane write that the master holds through the reset,
       with the passes counted at the markers and all four lanes read back
   * - ``scan``
     - entry with ``scan_mode`` and ``scan_en`` rising together, shift, two captures and the return to func at the ports:
       nothing changes in shift, exactly two steps one period apart in each capture
   * - ``scan_ordered``
     - entry with ``scan_mode`` first, and a correction transfer cut by a ``scan_mode`` excursion at every ``adc_clk`` cycle of its path
   * - ``format``
     - offset-binary words over full-scale, near-full-scale, small and zero samples of both bands, saturation high and low caused by the pilots alone,
       and the stopped output (mid-scale plus the enabled pilots) between two passes, each word against the model

Every run checks offset-binary words, and ``reset_dac`` also checks, at each ``dac_clk`` edge of a dac reset in mid-playback,
the playback words up to the second edge and 0x800 on all four DAC words with markers at 0 from the third edge, through the reset and after it until the pilots
are enabled again.

Scripts in the project cover what the sign-off command does not measure.

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
     - Runs on
   * - clock-controller simulation (``tests/occ``)
     - each high and low time of one controller at each functional period, through func, shift and capture, with ``scan_clk`` idle and pulsing,
       the wait before the launch pulse, several captures in a row, and a known output after power-up;
       no functional edge while the shift enable is 1 and no scan edge while it is 0, on ordered and joint entries at many phases;
       a ``scan_clk`` rise inside each controller's stop window
     - RTL with kit cell models
   * - four-state simulation (``tests/fourstate``)
     - no control output is unknown after the resets, with ``scan_clk`` held idle
     - RTL
   * - scan shift simulation (``tests/scan``)
     - a pattern shifted through every chain from func, again after a capture, and again after a joint entry from func,
       with each chain's length, polarity and shift-enable source traced from the netlist, and no domain clock edge finding the shift enable at 1 on entry
     - scan-stitched netlist
   * - floorplan check (``scripts/check_floorplan``)
     - utilization, the keep-out, pin sides and order, macro positions and orientation, routing and supply layers, chain count, domains and lengths
     - placed and routed design
   * - skew and insertion script
     - skew and insertion delay of each fast domain in func, capture and shift, at SS and FF
     - routed design
   * - SLVT script
     - the SLVT share of cells
     - routed design

Each script is seen to fail once on a deliberately broken input.
The sign-off command covers the rest: the testbench on RTL and netlists, coverage and mutants, equivalence, crossings,
timing in all modes at both corners, electrical limits, placement, routing, the grid, static IR drop, DRC and LVS.
The sizes and delays in this document are estimates made before synthesis, except where a run is named.
Measured figures are kept in ``runs/`` and the README.

Known weaknesses
----------------

The design departs from the plan, or was checked less than fully, in the points below. Figures are from run r14 unless another run is named.

* Mutants survive the bench (29 of 30 caught, 17 of 20 in control). Each was read against this specification, and none changes a behaviour that it states.

  * ``word_tx.v:51``, ``pending`` never clears. The sender resends its held word every 10 ``adc_clk`` cycles.
    A new correction waits for the transfer in flight, which adds at most 18 ns. On a copy of the RTL with this change the first update took
    57.25 to 75.25 ns over ten grid phases, against 76 ns allowed. A repeated word loads a value that the receiver already holds.
  * ``cordic_vector.v:60``, ``valid_pipe`` not cleared by reset. Its input is held at 0 by the same reset,
    which lasts at least 18 ``adc_clk`` cycles, longer than the 8-stage pipe.
  * ``sequencer.v:32``, ``slot_q`` resets to 2. The four-cycle frame of the dac domain moves against the end of the reset,
    and this specification fixes no cycle between a ``run`` write and the first sample.
  * ``sim/fakeram7_64x256.v:20``, ``ce_in`` stuck at 1 in the plan memory model. ``we_in`` is raised only together with ``ce_in``,
    and the wrapper loads its read register only after a read.

* Two of the newer mutant catches are narrow. The ``done`` reset is caught by 0.25 ns at one grid phase of the ``estimator`` run,
  and the correction sender's condition in one trial of 32 of ``scan_ordered``. A change to the bench's clock offsets or the pipeline depth could lose them.
* The bench runs ``scan`` and ``scan_ordered`` pass through shift without ``scan_clk`` pulses, because the RTL has no chains.
  The shift path itself is covered by the scan shift simulation on the netlist. ``tests/occ`` and ``tests/scan`` have no delays,
  so the timing of the shift enable rests on static timing.
* A joint rise of ``scan_mode`` and ``scan_en`` is safe in the APB domain only if ``apb_clk`` does not rise in the nanosecond before it (design review, T3).
  No sign-off mode times that margin and no test covers it. The return to func relies on the tester rule that ``scan_mode`` falls 40 ns after ``scan_en`` (design review, T2).
* The tree stage's bounds (45 ps or 45 um at a leaf, 75 ps in the tree, the wide rule beyond 90 um) were set from run r7's trees and tried on runs c4 to c8.
  On the extraction of run r14 the worst leaf, ``clknet_leaf_81_clk_dac``, read 53.7 ps against the ECO stage's 55 ps, and the worst tree net,
  ``clknet_2_0_0_clk_dac``, 74.4 ps against its 90 ps, because placement estimates read long nets low. A change that moves the trees can bring a net over the ECO stage's bounds.
  The ECO stage then splits it after routing, timed on the extraction from before its edits, with a detailed route of the whole block.
  Its DRT-1231 recovery ran once on a provoked case (run e1), and the stop after a repeated net has not run.
* The ``adc_clk`` controller stands at the centre of its registers, not at its pin as the plan had it,
  and each controller's own registers get a clock buffer at global route.
  The ``adc_clk`` insertion in shift is 344.5 ps at SS, 5.5 ps under the 350 ps target. Against release 1.1's layout (run r10) it rose from 336.6 ps,
  the clock slew at the registers from 41.0 to 51.5 ps at TT and the spread of the DAC output registers from 13.6 to 19.9 ps, with the new placement.
* The IR feed points are the bump sites moved onto the nearest M9 strap of their rail, by up to 8.3 um, each fed as one point.
  The chip's drop to the bumps adds to the block's.
* Power and IR drop count each SRAM at its Liberty power plus the limits' macro power, as sign-off adds them,
  so the memories' share (28.2 mW of 48.9 mW) is an estimate.
* DRC ran on 80 of the die's 400 windows, as the sign-off command samples them, and the SRAMs have no layout.
  LVS traced the metal to the cells' pins with the SRAMs as black boxes.
* In shift, hold is not checked on D paths between domains, because SE selects SI at every scan flip-flop.
  ``tests/scan`` traces the SE source of every scan flip-flop.
* SLVT is allowed in the logic, where the plan kept it for the clock network. With it the placed ``dac_clk`` slack is +41 ps, without it -41 ps.
* ``FIR_TAPS`` is 3, and the planned size was corrected to about 100,000 cells (Size), with the chains 10 dac, 5 adc and 1 apb.
* The Liberty models hold no OCV derate, and their input arcs assume a sharp edge. No TT model and no shift or capture model is delivered.
  Their clock-to-output tables were compared with flat timing at 10 fF only.
* The spare cells sit in 29 groups. The DAC group stands where the bands meet, up to about 90 um from the far output registers,
  which the grid's south row serves. The spare flip-flops have no clock and are on no chain, and the scan checks leave out flip-flops by the ``spare_`` prefix,
  so a spare flip-flop that an ECO uses but leaves off a chain would not be flagged. One TIELO ties the 68 inputs of its group.
* Once, on a loaded machine, the sign-off command's mutant run could not start one bench (``prlimit: ... Text file busy``) and CI failed its function step.
  The next CI run passed, and nothing in the project was changed for it.
* The LEF gives the bump feed points as properties, which tools ignore, and its route check places the block alone, without the PLL or the chip's bumps.
  The test protocol's machine-readable form is the project's own JSON, and no ATPG tool has read it.
* The flow's stamps hash the build folder's absolute path, so a build folder copied to another checkout runs every stage again.
* The held-transfer sweep of ``reset_apb`` covers dac-domain accesses only, a ``SEQ_CTRL`` write and a segment top-lane write, with the reset at four phases of each cycle.
  On the release 1.3 RTL every ``SEQ_CTRL`` trial had been performed before the reset, so a cut transfer that was never performed is seen only in the top-lane trials.
  Adc-domain accesses, a plan top-lane write and a top-lane write set up inside the reset are not swept.
  The check that ``apb_pready`` and ``apb_pslverr`` are 0 in reset looks only while ``apb_rst_n`` is low, not through the stretched internal reset.
