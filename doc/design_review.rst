Varazze-AWG design review
=========================

The plan was reviewed before design work, from the requirements and the plan alone.
Each fault below was shown with a failing case, and the fix is in the specification.
A fault is rated high when it breaks the function or a target in normal use, medium when it breaks a mode,
a corner case or a margin, and low when it degrades a result without breaking it.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The pilots came from their own oscillators and were added after the rotator, so a correction moved the data but not the pilots that the estimator measures.
       A fixed 10 degree LO phase error stayed at 10 degrees window after window, and the integrator ran to its limit.
     - high
     - A correction-phase accumulator in each band integrates the crossed correction and is added to the NCO phase and to both pilot phases ahead of their tables.
       The ``dac_clk`` latency was recounted at 14 of 16 cycles.
     - ``track``, ``estimator`` (latency)
   * - R2
     - The controllers' functional-side enable was synchronized on ``scan_clk``.
       With ``scan_clk`` idle in func, ``dac_clk`` did not reach its domain. From shift to capture the tester's ``scan_clk`` pulses gave four pulses, not two,
       and from capture to shift the fast domains lost the first shift edges while the APB domain did not.
     - high
     - The scan-side gate takes ``scan_mode`` and ``scan_en`` directly. The functional side is synchronized on the raw functional clock by registers that no domain reset clears.
       Each side opens only after the other has closed.
     - ``tests/occ``, ``tests/fourstate``, scan shift simulation
   * - R3
     - The farthest ``dac_clk`` sink lies over 230 um from the pin on the keep-out face.
       A controller at the pin and a 300 ps tree gave about 370 ps of insertion in func, and 415 to 440 ps in shift with ``scan_clk`` from the north edge.
     - high
     - The controller moved to the branch point of the tree in the centre column, fed by a buffered non-default-rule trunk, with the ``scan_clk`` pin above it.
       The split is 80, 55 and 200 ps, with SLVT controller gates and clock buffers.
     - skew and insertion script, first routed run
   * - R4
     - A 2 ns pulse on ``dac_rst_n`` gave about 4 ns of internal reset, which the APB side's synchronizer usually missed.
       An in-flight write could then be performed twice or lost while APB ended with OKAY.
       A write committed just before a long reset ended with ``pslverr`` although the memory kept it.
     - high
     - Each internal reset lasts at least three ``apb_clk`` periods. After its reset a receiver waits for the request to fall.
       The outcome of an interrupted access is stated by commit point.
     - ``reset_apb``, ``reset_dac``, ``reset_adc``
   * - R5
     - With pilot offsets of +20 and -20 degrees, a band error of 180 degrees gave wrapped errors of -160 and +160 degrees.
       Their plain mean is 0, with the slope of true lock, so a band could settle inverted.
     - medium
     - Circular mean of the two errors, later kept through the pilot difference D (S1).
     - ``track_r5``
   * - R6
     - A 512-sample window fills a capture memory in about 1 us, while reading it over APB takes more than ten times as long,
       so capture came back to the memory under read after about 20 words.
     - medium
     - A full flag for each capture memory, set by capture and cleared by software. Capture writes only into a free memory and counts the windows that it skips.
     - ``estimator``
   * - R7
     - With the centre column at the die centre, band 0 had about 9,100 um2 and band 1 about 4,300 um2, which put band 1 near 57% local density before growth.
     - medium
     - The centre column stands midway between the two segment memories' pin faces.
     - floorplan check, first placed run
   * - R8
     - An outline sized from the netlist area reached 55 to 60% utilization after scan, repair and the clock tree (8 to 24% growth),
       and the sign-off figure uses another denominator.
     - medium
     - The first outline allows 15% growth. Utilization is defined in the specification, and the outline is fixed at RTL freeze from the routed area of the first full pass.
     - floorplan check, first placed run
   * - R9
     - When a pilot was lost only the integrator held, so the proportional term sent kp times a noise phase at each window and the band's frequency jumped.
     - low
     - In hold the error is forced to 0 and the integrator holds.
     - ``track``

A proposal to clock the APB domain in capture from a one-pulse gate on ``apb_clk`` was not taken.
With the scan-side gate driven straight from ``scan_en`` (R2), the tester's ``scan_clk`` pulses in capture no longer reach the fast domains,
so the APB domain keeps ``scan_clk`` in capture.

On the routed design of run r2, the fixes of R3 and R8 read as follows. The ``dac_clk`` insertion is at most 285.8 ps in func and 269.2 ps in shift
at the slow corner. R3 left ``adc_clk`` in shift out, and its controller at the pin gave 430.8 ps at the clock-tree stage (run c1), so that controller
was moved to the branch point of its own tree as well, and reads 329.3 ps. Utilization is 51.9% on the first outline, and the outline at RTL freeze is
derived in the specification (Outline).

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With a 10 ppm offset between the ADC and DAC clocks, pilots at 50 and 150 MHz drift apart by 1 kHz.
       The wrapped difference e2 - e1 then wraps once a millisecond, and the mean e1 + wrap(e2 - e1)/2 jumps by 180 degrees at each wrap.
     - high
     - The pilot difference D is kept modulo two turns and updated by the wrapped change, and the error is e1 + D/2.
     - ``track_r5`` (band 1's pilots drift apart through 180 degrees)
   * - S2
     - The launch pulse came two or three functional cycles after ``scan_en`` fell at the port, while shift timing allows the ``scan_en`` tree 5.7 ns.
       The launch could reach scan flip-flops that still saw ``scan_en`` high.
     - medium
     - Each controller waits 16 ns of functional cycles after the synchronized fall of ``scan_en`` before the launch pulse.
     - ``tests/occ``
   * - S3
     - An asynchronous reset assertion reaching synchronous logic in mid-cycle could reset the upper address flip-flops of a memory port but not the lower ones,
       and the write in that cycle went to the wrong word.
     - high
     - Each reset synchronizer's output passes through two further plain flip-flops, so the internal reset is synchronous at both edges and is timed as an ordinary path.
     - ``reset_apb``, ``reset_dac``, ``reset_adc``, sign-off timing
   * - S4
     - A reset of one side cleared held crossing data while the other side was still taking them.
       A correction could arrive with mixed bits and change the band's frequency, and a read could return zeros without ``pslverr``.
     - high
     - Held request and response data are never reset and are loaded only while the handshake is idle.
       The bridge completes an access two cycles after the acknowledge and only if the domain's reset flag is still clear.
     - ``reset_apb``, ``reset_dac``, ``reset_adc``
   * - S5
     - The pilot frequencies came from the plan. With plan A at 0.05 and 0.10 cycles a sample and plan B at 0.06 and 0.11,
       a 20-sample B entry left the pilots 72 degrees ahead, and the loop then removed that offset from the waveform.
     - high
     - The pilot frequency words come from per-band dac-domain registers (``PILOT_FREQbk``), not from the plan.
     - ``entries``, ``workload`` (pilots compared across every plan change)
   * - S6
     - The scan-side gate could open while the functional clock was still running, which gave a 0.1 ns low time at the change from func to shift.
     - medium
     - The scan-side gate also requires the functional side to have stopped with its last pulse complete, and its latch lets it open only while ``scan_clk`` is low.
       The tester rules also keep ``scan_clk`` from rising within 40 ns of a mode change.
     - ``tests/occ`` cases 6 and 9, which break the 40 ns rule on purpose; the fault ``no_interlock`` makes case 6 fail on the adc side and case 9 on both.

Review of the shift-enable hold-off
-----------------------------------

The change that holds each fast domain's shift enable off until its controller has stopped the functional clock
(specification, Modes and clock controllers) was reviewed in the same way, from the requirements, the plan and the change.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - With ``scan_mode`` and ``scan_en`` rising together, the two or three functional edges that each controller still passes reached scan flip-flops
       whose SE pins already saw ``scan_en``, so they shifted the chains. On the laid-out netlist the capture that followed was not the next pilot point.
     - medium
     - The SE pins of the dac and adc domains are driven by the AND of ``scan_mode``, ``scan_en`` and the controller's stopped flag.
     - bench ``scan`` on the final netlist; ``tests/occ`` (no functional edge while the shift enable is 1, fault ``shift_ignores_stop``)
   * - T2
     - With ``scan_mode`` and ``scan_en`` falling together from shift, a controller passes its first functional edge three cycles (3.4 ns at SS) after the ports change.
       The fall of the shift enable from the ports is timed in no sign-off mode, since ``scan_en`` is constant in each, and a tree of 3.6 ns,
       which the flow's bounds allow, let one functional edge find SE still 1 in simulation. The placed tree took 1.1 ns.
     - low
     - Tester rule: ``scan_mode`` falls only at least 40 ns after ``scan_en`` has fallen (interface manual, Modes).
     - the bench runs ``scan`` and ``scan_ordered`` keep the rule
   * - T3
     - On a joint rise, an ``apb_clk`` edge that passes the APB clock mux just ahead of ``scan_mode`` can reach the APB registers after ``scan_en``,
       which now drives only the 637 APB SE pins and is faster. The margin is not timed in any sign-off mode.
     - low
     - Tester rule: on a joint rise, ``apb_clk`` does not rise in the nanosecond before it; entry with ``scan_mode`` first has no such condition.
     - not covered by a test

On run r7 (release 1.0) every bench run named in these tables passed in the sign-off run, on the RTL and on the synthesized and final netlists,
and ``tests/occ``, ``tests/fourstate`` and ``tests/scan`` passed with each of their faults turned down. The routed figures of R3 and R8 on run r7 are
an insertion of at most 293.3 ps for ``dac_clk`` and 330.8 ps for ``adc_clk`` (in shift, against the 350 ps target), and 52.9% utilization.
T3 is covered by no test.


Review of release 1.0
---------------------

Release 1.0 was read as a block owner's hand-off, from its records, reports and views. Each finding below was fixed in release 1.1,
and runs r9 and r10 (release 1.1; run r10 gave run r9's figures) show the fix: the ECO stage found no clock net to mend,
shift hold from ``adc_data`` read +15.2 ps at FF after global route, no Liberty port read more than 0.5 ps optimistic, and the floorplan check
counted 957 spares in 29 groups. Run r9's worst-path report stopped on an input-port path; in run r10, with the parser fixed, it passed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The tree stage left slow nets in the ``adc_clk`` tree, and the ECO stage mended them after routing: in run r7 its clock pass split three tree nets
       that read 100.1 to 199.5 ps at a buffer's input and three leaves over 55 ps, and detail-routed the whole block to do it.
       The pass timed its edits on an extraction that no longer fitted them, and an APB tree net read 95.5 ps after it.
     - medium
     - The tree stage bounds every net of the built tree on placement estimates (specification, Clock trees), by copies of the driver for far loads
       and a larger buffer for a slow tree net. The clock-net slew is reported after the tree stage, after global route and on the final extraction.
     - ECO stage and clock-net reports of runs r9 and r10; ``make clock-nets``, ``make clock-check``
   * - H2
     - The shift-mode budgets of the functional inputs were added in the ECO stage, so placement, the tree stage and global-route repair never saw
       shift hold from ``adc_data``, which missed by 10.2 ps at FF after routing (runs r3 and r4).
     - medium
     - The flow's constraints give the functional ports their budgets against ``scan_clk`` as the shift and capture constraints do,
       and the ECO stage reads only the committed constraints.
     - global-route report of runs r9 and r10 (hold from the inputs per capturing clock)
   * - H3
     - The Liberty models gave output hold the late clock-to-output delay, up to 22.3 ps (SS) and 13.7 ps (FF) later than flat timing,
       and the integration notes asked the chip top to subtract it.
     - medium
     - A late and an early model per corner, for ``read_liberty -max`` and ``-min``, with clock-to-output tables timed flat at 13 loads.
       The check allows no port to read more than 0.5 ps optimistic in setup or hold.
     - ``make handoff-timing-check`` and its bad inputs
   * - H4
     - The block had no spare cells, so a fix after tape-out would have needed new base layers.
     - low
     - 957 spare cells in 29 groups (specification, Spare cells), counted and spaced by the floorplan check.
     - ``make flow-check``, ``make flow-check-cases``
   * - H5
     - The release record gave the worst slack of each mode but not the paths behind it, nor what limits it.
     - low
     - ``make worst-paths`` lists the three worst setup and hold paths of each mode at SS and FF, with what dominates each, and the specification (Worst paths and setup margin) says what limits the worst setup slack.
     - ``make worst-paths-cases``


Review of the release 1.2 plan
------------------------------

The plan for release 1.2 (offset-binary DAC words by a metal-only ECO) first carried a format register, ``DAC_FORMAT`` at ``0x4C`` in the dac domain.
It was reviewed by one reviewer who had only the requirements, the plan and the released design, and who worked cases through it.
The plan was then changed as below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With the format bit at 1 and the sequencer stopped, every DAC word is 0x800. A ``dac_rst_n`` cleared the port registers to 0x000 and the bit to 0,
       which an offset-binary converter reads as negative full scale, for the whole stretched reset (at least 32 cycles) and after it, until software wrote the bit again.
       In the APB domain the bit would move the fault to ``apb_rst_n``, which alone would change the format of a waveform that is still playing.
     - high
     - No register and no option. The format is fixed at offset binary by the metal change, and bit 11 of each port register resets to 1, so a dac reset gives mid-scale.
     - ``reset_dac`` on the patched copy (a dac reset alone in mid-playback, 0x800 on every DAC word from the stated edge, during and after the reset, checked at each edge); ``format``
   * - E2
     - A read-back of the format bit changed the D cone of ``u_dac.u_regs.rdata_q[0]``, in the read multiplexer whose bit 28 is release 1.1's worst setup path
       (+18.4 ps, reached by a threshold-voltage swap that a metal-only change cannot make). Its decode taps on the address register would load that path's nets.
     - medium
     - Gone with the register (E1). The ECO touches only the four paths into bit 11 of the port registers, chosen by their slack on release 1.1's extraction
       (specification of release 1.2, Offset-binary ECO).
     - ECO run record: slack of the four touched paths before and after, and the worst paths of each mode on the ECO database
   * - E3
     - The frozen check compares the ECO with its start, which is a rebuild. The flow took its thread count from ``THREADS``, 8 by default,
       while release 1.1's layout is that of six threads. A plain ``make signoff`` could rebuild another layout, the ECO would start from it, and placement
       and base layers would pass against it, which gives metal masks for a base that was never released.
     - high
     - A digest of release 1.1's base layers (instances, masters, locations, orientations, fill) from run r10 at six flow threads is committed,
       and the ECO stops when its rebuilt start gives another digest. The flow's default thread count is six (``FLOW_THREADS ?= 6``).
     - ``make eco1-digest`` in ``make signoff``; ``make eco1-digest-cases``. A start of release 1.1 built at eight flow threads came out equal to run r10's,
       routing included (the DEF files differ only in comment lines), so the check accepts its digest and cannot be seen to turn it down.
       The case instead turns down a start with one filler moved one site. The thread count stays pinned, since other counts and tool versions were not tried.
   * - E4
     - The plan put the port registers' reset at the first ``dac_clk`` edge after ``dac_rst_n`` falls, where it is the third,
       and gave the stopped output as mid-scale, where a stopped sequencer still sends the enabled pilots.
     - low
     - The reset edge is that of release 1.1, stated in the specification (Resets). The stopped output is mid-scale plus the enabled pilots.
     - the per-edge check of ``reset_dac``; the stated edge in the specification

Faults of release 1.2
---------------------

Two faults of release 1.2 were each shown with a failing case on its files, and both are mended in release 1.3, which has a layout of its own.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test
   * - G1
     - A ``SEQ_CTRL`` write of ``run`` = 1 whose access phase the master holds while ``apb_rst_n`` alone falls 2 to 6 ``apb_clk`` cycles after the setup edge
       played its program twice: the dac domain performed it before the reset, and the bridge, whose port registers and taken flag were reset,
       took the held access phase as a new transfer after it. A segment top-lane write cut the same way was sent again with the staging lanes
       that the reset had cleared, which left a mixed word.
     - high
     - The bridge's port registers and taken flag are not reset, and the flag is set only out of reset. An access phase still held with the flag set
       in the first cycle after the reset ends with ``apb_pslverr`` = 1 and no request (interface manual, APB access).
     - ``reset_apb``: the reset swept over the held ``SEQ_CTRL`` write (passes counted at the markers) and the held top-lane write (all four lanes read back);
       56 errors on release 1.2's bridge
   * - G2
     - The PLL keep-out was 50.490 um on a side, 0.09 um short of a third of the die height (50.580 um), because the flow rounded its side to the nearest row.
       The row endcaps and rails along its west face and the M5 straps and routing along its north face lay inside the required square,
       and the floorplan check, which accepted a blockage within a row of the third either way, passed it.
     - medium
     - The side is rounded up to whole rows (50.760 um). The floorplan check turns down a blockage that does not cover the square.
     - ``make flow-check-cases``: the keep-out one row short (release 1.2's box) is turned down
