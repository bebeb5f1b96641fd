# Varazze-AWG

Varazze-AWG is the digital generator of a two-band arbitrary waveform generator, built as one flat ASAP7 block, `varazze_awg`.
A sequencer plays stored segments in both bands in lockstep. Each band filters four complex samples a word through a symmetric crossover FIR,
rotates them by an NCO and a tracking correction phase, adds two pilot tones 30 dB below full scale,
and drives a 12-bit I and Q DAC word and a marker at 1 GS/s (`dac_clk`, 1.0 GHz).
A loopback estimator on `adc_clk` (500 MHz) measures the four pilots with a Goertzel bank and a CORDIC and corrects each band's frequency through a PI loop.
Control is APB3 on `apb_clk` (100 MHz). The RTL is Verilog; the flow is ORFS synthesis followed by the project's own OpenROAD stages to GDS.

![routed varazze_awg](runs/final_small.png)

The picture is the routed design of run r10 (release 1.1) on the RTL-freeze outline, supply nets and fill hidden (segment memories at the north-west and north,
plan and sequence memories in the centre column, estimator and capture memories above the PLL keep-out in the south-east corner).

## Status

**Release 1.1** is commit `4d89f06`. On it:
- `make signoff THREADS=12 FLOW_THREADS=6`, run once as one command in a clean checkout with an empty build folder (run r10), built every stage
  from the RTL to GDS at six threads, ran the sign-off command in full, the project's own checks, the worst paths of each mode and the hand-off
  views with their checks, and ended after 3 h 2 min (10,915 s) with `make signoff: every part passed`.
  Its sign-off run printed `SIGNOFF PASS varazze_awg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`.
- `signoff run signoff/varazze_awg.toml --release` on that build printed

      SIGNOFF PASS varazze_awg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- `runs/signoff.csv` was renewed by `signoff run --record` on the build of run r9 (below), because cells, cell area and wire grew with the spares
  and setup and hold moved (run r5's figures were in it before). Run r10 gave every recorded figure equal, so it was not renewed again.
- CI (`bash .ci/run`) on a clean clone of `4d89f06` with an empty HOME: 7 passed, 0 failed, in 17 minutes (`THREADS=4`).
  Once, on a loaded machine, a CI attempt on an earlier commit failed its function step when the sign-off command could not
  start one mutant bench (`Text file busy`); the next attempt passed.

Run r9 was the first clean `make signoff` of release 1.1's flow, on commit `a23c316`. Every part passed but the worst-path report, whose parser
stopped on a shift hold path that starts at an input port; the parser was fixed in `95fccae`. `4d89f06` has the flow, constraints and hand-off
scripts of `a23c316` with that fix, and run r10 gave run r9's figures: every sign-off figure, and each stage report, own-check line, worst path and hand-off result that run r9's record
quotes, were equal, and so was the layout picture, byte for byte, since the flow repeats at a fixed thread count. The two layouts were not compared file to file.
The figures below name run r10; they are also run r9's. A clean checkout of `4d89f06` rebuilds release 1.1 with
`make signoff THREADS=12 FLOW_THREADS=6` (release notes 1.1, Rebuilding).

Release 1.1 keeps the RTL and the outline of release 1.0 and changes the flow, the constraints and the hand-off scripts (release notes 1.1):
the tree stage builds the clock trees within slew and reach bounds, so the ECO stage has no clock net to mend; the flow's constraints carry
every mode's port budgets; each Liberty corner has a late and an early model, and no port reads more than 0.5 ps optimistic; 957 spare cells
in 29 groups allow metal-only fixes; and the record lists the worst paths of each mode. Each finding is a row of the design review
(Review of release 1.0), and the runs that led to the tree-stage bounds are in `runs/c4-tree-stage-bounds.rst`.

Closed in release 1.1, each on run r10:
- The ECO stage made no clock edit: its clock pass found no clock net to mend. Skew is at most 46.9 ps and insertion at most 336.6 ps per fast domain,
  controller included, in func, shift and capture at SS and FF, on the final extraction. The worst input slew of every clock net is reported after
  the tree stage, after global route and on the final extraction (`make clock-nets`).
- Shift hold from `adc_data` was met before routing: +15.2 ps at FF after global route, against scan_clk, from the flow's own constraints.
- No Liberty port reads more than 0.232 ps optimistic against flat timing, in setup with the late model or in hold with the early one,
  at SS and FF (release 1.0: 22.3 ps in output hold). The largest pessimism is 0.220 ps, at the DAC outputs, from the interpolation between timed loads.
- 957 spare cells in 29 groups, at 53.2% utilization; the floorplan check counts and spaces them and turns down its bad input.
- The worst paths of each mode at SS and FF, with what limits the setup slack (Worst paths and setup margin, below).

Open:
- Three figures moved the wrong way against release 1.0, all in the clock trees: the `adc_clk` insertion in shift (330.8 to 336.6 ps), its skew
  (38.8 to 46.9 ps) and the clock slew at the registers (38.0 to 41.0 ps). The tree stage bounds the nets on placement estimates, which read long nets low,
  where release 1.0's ECO stage split the slowest nets on their extraction.
- The items under Known weaknesses below.

**Release 1.0** is commit `fb65ba1` (run r7, `make signoff THREADS=11` in a clean checkout, 2 h 21 min, SIGNOFF PASS with `--release`).
It stays as it was released, and a clean checkout of `fb65ba1` rebuilds it with `make signoff` (release notes 1.0).

**RTL freeze.** The RTL was frozen at commit `3f0f516`. It changed once after the freeze, in `843ba63`: each clock controller holds its domain's
shift enable off until it has stopped the functional clock, because the bench run `scan` failed on the final netlist of run r2 (design review T1).
The outline fixed at the freeze, 242.784 x 151.740 um (36,840 um2), is laid out from run r3 on.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 1 sample per band per `dac_clk` cycle (1000 per kcycle) | 1000 samples per kcycle, every sample equal to the model | bench `workload`, sign-off run r10 |
| Tracking latency | 30 `adc_clk` + 16 `dac_clk` cycles (76 ns) | 57.25 ns (at most 57.25 ns over ten window-grid phases) | bench `estimator`, sign-off run r10 |
| Setup, all modes, SS, TT and FF | 0 ps | +18.4 ps worst (func and capture, SS) | sign-off run r10 (extracted) |
| Hold, all modes, SS, TT and FF | 0 ps | +6.8 ps worst (shift, FF) | sign-off run r10 (extracted) |
| Skew per fast domain, func, shift and capture, SS and FF | 80 ps | at most 38.9 ps (`dac_clk`) and 46.9 ps (`adc_clk`) | `make clock-check` on run r10, extracted |
| Insertion per fast domain, controller included | 350 ps | `dac_clk` at most 294.6 ps; `adc_clk` 296.5 ps in func and capture, 336.6 ps in shift (SS) | `make clock-check` on run r10, extracted |
| DAC output register group | balanced | 50 registers within 13.6 ps | `make clock-check` on run r10 |
| Clock slew at the registers | 60 ps at TT | 41.0 ps | sign-off run r10 |
| SLVT share | at most 35% of cells | 14.7% (15,277 of 103,617 cells) | `make flow-check` on run r10 |
| Utilization (cells and macros over core less keep-out) | 53% | 53.2% (12,706 um2 of cells, 5,155 um2 of macros, 33,551 um2) | `make flow-check` on run r10 |
| Die area | at most 36,850 um2 | 36,840 um2 (242.784 x 151.740 um) | sign-off run r10 |
| Static IR drop | 3% per rail | 2.29% on `VDD`, 2.42% on `VSS`, both at `u_seq_ram` | sign-off run r10 |
| DRC, LVS, routing | clean | pass (DRC on 80 of 400 windows; SRAMs as black boxes); 0 router violations | sign-off run r10 |
| Power | none stated | 48.8 mW at the workload (SRAMs 28.2 mW, an estimate) | sign-off run r10 |
| Scan chains | 16, one domain each, lengths within 10% per domain | 10 dac (514 flops), 5 adc (474 to 475), 1 apb (637) | `make flow-check` on run r10 |
| Scan shift | every chain shifts its pattern, also after a capture and after a joint entry | pass: 10 x 514, 4 x 474, 1 x 475 and 1 x 637 flops in three shifts; on both entries no domain clock edge found the shift enable at 1 | `tests/scan` on run r10 |
| Clock controller pulses | two full-width pulses per capture, no short pulse, no functional edge while shifting | pass, with every fault turned down | `tests/occ` |
| Four-state reset | no control output unknown after reset | pass | `tests/fourstate` |
| Gate simulation | every bench run on both netlists | 22 of 22 | sign-off run r10 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.7% of branches | sign-off run r10 |
| Mutants | 85% of all, 70% in control | 29 of 30, 16 of 20 | sign-off run r10 |

Runs are listed in `runs/runs.rst`, with a record of each in `runs/` (i1 bump array and grid, p6 placement density, e1 ECO recovery,
r3 the first routed run on the frozen outline, r4 the clock-leaf split, r5 the first signed-off run, r6 the adc tree's slow nets and the ECO
stage in two passes, r7 release 1.0, c4 to c8 the tree-stage bounds, r9 the first run of release 1.1's flow with run r8 ahead of it, r10 release 1.1).
Run r10 is `make signoff THREADS=12 FLOW_THREADS=6` in a clean checkout of `4d89f06` with an empty build folder; run r9 was `make signoff THREADS=6`
in a clean checkout of `a23c316`.

## Worst paths and setup margin

`make worst-paths` lists the three worst setup and hold paths of each mode at SS and FF (run r9's are in `runs/r9-release.rst`; run r10 gave the same report).
The worst setup path of run r10, +18.4 ps in func and capture at SS, runs from `u_dac.u_access_rx.addr_q[3]` through the dac register file's
read multiplexer into `u_dac.u_regs.rdata_q[28]`: 9 levels, 857.5 ps of cell delay, 47.1 ps of wire and 23.7 ps of skew. It read -35.2 ps on the
extraction before the ECO stage, whose repair mended it with one threshold-voltage swap and a margin of 0 ps, so the repair is what limits it.
The next paths are release 1.0's worst, band 1's `u_nco.phase_q[9]` into its cosine table (+31.4 ps, 14 levels behind an x1 scan flip-flop
that drives a long wire), and band 0's into its sine table (+32.1 ps). In run r7, 14 endpoints lay below 50 ps and 104 below 75 ps, mostly in the
rotators and FIR multipliers.

What would be tried next for more margin, in this order, none of it in the flow:
- a setup margin of about 30 ps in the ECO stage's repair, with SLVT swaps on the register read multiplexer, which has room under the 35% SLVT limit (14.7% used);
- `SDFHx2` for the NCO phase flip-flops and their placement beside the tables they address; in a timer-only trial on run r7's database the larger
  flip-flop alone gave that path 26 ps more;
- useful skew at `u_nco.phase_q` (earlier) and the table registers (later), within the 80 ps skew target;
- beyond about 35 ps, the rotator and FIR paths together, which need a pipeline change in the RTL, an ECO patch on the frozen RTL.

## Hand-off views

`make handoff` writes the views into `build/handoff/` from the final database and its SPEF, and `make handoff-check` checks each one and
then gives each check the bad inputs in `tests/cases/handoff_*`, which it must turn down. `make signoff` runs both after the sign-off command.
The first line of each view names the script that wrote it and the database with its SHA-256 (the GDS carries that line as its library name).
The views are built, not committed. What they contain is described in the integration notes (Hand-off views).

| View | File in `build/handoff/` | Written by | Checked by | Result on run r10 |
|---|---|---|---|---|
| GDS | `varazze_awg.gds` | the platform's KLayout script on the hand-off DEF, then `handoff/physical_gds.py` | equal in cells, instances and shapes to the GDS that the sign-off run judged (found by its SHA-256 in the run's report); each SRAM an empty cell placed as often as the DEF places it; the run's DRC and LVS passed | pass: equal to the judged GDS; 6 SRAM references without layout; the run's DRC and LVS passed |
| DEF | `varazze_awg.def` | `handoff/physical_views.tcl` | read back into OpenROAD against the database: die, pins, every instance's master, place and orientation, every net's connections and wire, blockages | pass: 188 pins, 252,144 instances, 103,350 nets equal |
| LEF abstract | `varazze_awg.lef` | `handoff/lef_abstract.tcl` | read back into OpenROAD against the DEF's pins (direction, use, layer, box), obstructions by layer, the keep-out free on M1 to M5, each bump feed point on an M9 pin of its rail; the block alone in a test top with every signal pin routed | pass: 188 of 188 pins; obstructions complete; keep-out free on M1 to M5; 13 and 13 feed points on their straps; 186 pins routed with 0 violations in the test top |
| netlists | `varazze_awg.v`, `varazze_awg_physical.v` | `handoff/physical_views.tcl` | equal, instance by instance and pin by pin, to the netlists that the sign-off run exported from the database whose GDS its LVS compared | pass: 103,623 instances equal in both; every DEF component in the physical netlist |
| SPEF | `varazze_awg_SS.spef`, `varazze_awg_FF.spef` | `handoff/timing_spef.py` from the flow's extraction | line by line against the sign-off run's extraction | pass: equal apart from the date line (5,041,188 lines each) |
| SDC | `varazze_awg_MODE_CORNER.sdc`, func, shift and capture at SS and FF | `handoff/sdc_write.tcl`, `handoff/sdc_resolve.py` | each read by OpenSTA on the final netlist and SPEF; worst setup and hold against the sign-off run's within 0.5 ps, each port's slack against the mode SDC within 0.1 ps | pass: all six; worst setup and hold equal to sign-off's (for example shift FF hold 6.762 ps against 6.8); 186 ports within 0.001 ps |
| Liberty | `varazze_awg_func_SS.lib`, `varazze_awg_func_SS_early.lib`, `varazze_awg_func_FF.lib`, `varazze_awg_func_FF_early.lib` | `handoff/liberty_write.tcl`, one corner a session, without a driving cell; clock-to-output tables timed flat at 13 loads | the late model in setup and the early model in hold, in a wrapper against flat timing at each port; no port more than 0.5 ps optimistic | pass: at most 0.232 ps optimistic (DAC outputs, hold, SS); largest pessimism 0.220 ps |
| scan | `scan/varazze_awg.scan_chains`, `scan/varazze_awg.scan_protocol.json` | `handoff/scan_chains.tcl`, `handoff/scan_protocol.py` | chains traced again flop by flop in a netlist of the database; the protocol against the chains (ports, lengths, domains, one domain a chain, 10% in a domain, shift cycles) and against a simulation of the RTL controllers for the launch and capture edges | pass: 16 chains, 8,148 flops; dac launch and capture at edges 20 and 21, adc at 12 and 13, at every phase |
| power and IR | `power/varazze_awg.power.rpt`, `ir/varazze_awg.{VDD,VSS}.ir.rpt`, `ir/varazze_awg.{VDD,VSS}.drop.png` | `handoff/power_report.py`, `handoff/ir_report.py`, `handoff/ir_map.py` | the instance sum and the SRAM additions against the sign-off run's power; the worst pin against the solver's log; each map read back with a marker at every feed point | pass: 48.82 mW; worst drop 16.1 mV (VDD) and 17.0 mV (VSS); 13 of 13 feed points marked on each map |

The netlist is tied to the GDS through the sign-off run's LVS: the netlists equal the run's own export of the database whose GDS its LVS compared,
and the hand-off GDS equals that GDS. That LVS traces metal and vias to the cells' pins (no device comparison, since the kit has no LVS deck),
with the SRAMs as black boxes. The hand-off checks read the sign-off run's report and hashes, so they fail on a database or constraint file
that the run did not judge. Not checked: chip-level routing with the PLL in the keep-out, and the chip's connection to the M9 pins through its bumps.


## Known weaknesses and departures from the plan

- Mutants that survive the bench (29 of 30 caught, 16 of 20 in control). Each was read against the specification, and none changes a behaviour that it states:
  - `word_tx.v:51`, `pending` never clears: the sender resends its held word every 10 `adc_clk` cycles. A new correction waits for the transfer in flight,
    which adds at most 18 ns; on a copy of the RTL with this change the first update took 57.25 to 75.25 ns over ten grid phases, against 76 ns allowed.
    A repeated word loads a value the receiver already holds.
  - `apb_bridge.v:70`, `penable_q` resets to 1: it is read only ANDed with `psel_q`, which resets to 0, and both reload from the ports at the first edge after reset.
  - `cordic_vector.v:60`, `valid_pipe` not cleared by reset: its input is held at 0 by the same reset, which lasts at least 18 `adc_clk` cycles, longer than the 8-stage pipe.
  - `sequencer.v:32`, `slot_q` resets to 2: the four-cycle frame of the dac domain moves against the end of the reset, and the specification fixes no cycle between a `run` write and the first sample.
  - `sim/fakeram7_64x256.v:20`, `ce_in` stuck at 1 in the plan memory model: `we_in` is raised only together with `ce_in`, and the wrapper loads its read register only after a read.
- Two of the new mutant catches are narrow: the `done` reset is caught by 0.25 ns at one grid phase of the `estimator` run, and the correction sender's
  condition in one trial of 32 of `scan_ordered`. A change to the bench's clock offsets or the pipeline depth could lose them.
- The bench's `scan` and `scan_ordered` runs pass through shift without `scan_clk` pulses, because the RTL has no chains; the shift path itself is
  covered by the scan shift simulation on the netlist. `tests/occ` and `tests/scan` have no delays, so SE timing rests on static timing.
- A joint rise of `scan_mode` and `scan_en` is safe in the APB domain only if `apb_clk` does not rise in the nanosecond before it (design review T3);
  no sign-off mode times that margin and no test covers it. The return to func relies on the tester rule that `scan_mode` falls 40 ns after `scan_en` (T2).
- The tree stage's bounds (45 ps or 45 um at a leaf, 75 ps in the tree, the wide rule beyond 90 um) were set from run r7's trees and tried on
  runs c4 to c8 (`runs/c4-tree-stage-bounds.rst`). The longest `adc_clk` tree net, `clknet_2_0_0_clk_adc` (126 um), read 87.7 ps on the
  extraction of run r10 against the ECO stage's 90 ps, because placement estimates read long nets low. A change that moves the trees can bring a net
  over the ECO stage's bounds, which it then splits after routing, timed on the extraction from before its edits, with a detailed route of the whole block.
  Its DRT-1231 recovery ran once on a provoked case (run e1); the stop after a repeated net has not run.
- The `adc_clk` controller stands at the centre of its registers, not at its pin as the plan had it, and each controller's own registers get a clock buffer at global route.
- The IR feed points are the bump sites moved onto the nearest M9 strap of their rail, by up to 8.3 um, each fed as one point; the chip's drop to the bumps adds to the block's.
- Power and IR drop count each SRAM at its Liberty power plus the limits' macro power, as sign-off adds them, so the memories' share (28.2 mW of 48.8) is an estimate.
- DRC ran on 80 of the die's 400 windows, as the command samples them, and the SRAMs have no layout; LVS traced the metal to the cells' pins with the SRAMs as black boxes.
- In shift, hold is not checked on D paths between domains, because SE selects SI at every scan flop; `tests/scan` traces every scan flop's SE source.
- SLVT is allowed in the logic (the plan kept it for the clock network): with it the placed `dac_clk` slack is +41 ps, without it -41 ps.
- `FIR_TAPS` is 3 and the planned size was corrected to about 100,000 cells (specification, Size), with the chains 10 dac, 5 adc and 1 apb.
- The Liberty models hold no OCV derate and their input arcs assume a sharp edge; no TT model and no shift or capture model is delivered.
  Their clock-to-output tables were compared with flat timing at 10 fF only.
- The spare cells sit in 29 groups: the DAC group stands where the bands meet, up to about 90 um from the far output registers, which the grid's
  south row serves. Their flip-flops have no clock and are on no chain, and the scan checks leave out flip-flops by the `spare_` prefix, so a spare
  flip-flop that an ECO uses but leaves off a chain would not be flagged. One TIELO ties the 68 inputs of its group.
- Once, on a loaded machine, the sign-off command's mutant run could not start one bench (`prlimit: ... Text file busy`) and CI failed its
  function step; the next CI run passed. Nothing in the project was changed for it.
- The LEF gives the bump feed points as properties, which tools ignore, and its route check places the block alone, without the PLL or the chip's bumps.
  The test protocol's machine-readable form is the project's own JSON, and no ATPG tool has read it.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, the standalone OpenSTA (`sta`, for the hand-off checks), Yosys, Verilator, Icarus Verilog, KLayout and Python 3 (standard library only).
Only `SIGNOFF PASS` from `signoff run signoff/varazze_awg.toml` is a sign-off.

## Test command

    bash .ci/run

It installs the Debian packages that the checks call, then runs `make ci`:
the function checks (`signoff run signoff/varazze_awg.toml --only lock,design,bench,coverage,mutants`),
the clock-controller and four-state simulations, the flow through global placement (`make gpl`),
`signoff run --early` on the placed database, the floorplan, scan and macro checks with their bad cases
(`make flow-check flow-check-cases macro-check-cases`), and the scan shift simulation on that database.

## Building

| Command | Result |
|---|---|
| `make synth`, `floorplan`, `pdn`, `scan`, `gpl`, `place`, `cts`, `grt`, `route`, `fill`, `eco`, `final`, `gds` | each stage's database in `build/flow/`; a stage reruns only when the content of its inputs changes; `make` builds the GDS |
| `make flow-check`, `clock-check` (with `CLOCK_DB` and `CLOCK_SPEF`), their `-cases` targets, `macro-check-cases` | the project's floorplan, spare-cell, scan, utilization, SLVT, clock and macro checks, and the bad inputs that they must turn down |
| `make clock-nets` (with `CLOCK_DB` and `CLOCK_SPEF`) | the worst input slew of every clock net, as the tree stage and global route also report it |
| `make worst-paths`, `worst-paths-cases` | the three worst setup and hold paths of each mode at SS and FF on the final database, and the bad inputs that the script must turn down |
| `make final-picture`, `make bump-sources` | the layout picture of the routed design; the IR feed points for the sign-off configuration |
| `make bench`, `make function` | sign-off's function checks |
| `make occ`, `make fourstate`, `make scan-sim` | the project's own simulations |
| `make cases` | regenerates the bench's vectors in `tests/cases/` from `model/` |
| `make handoff`, `make handoff-check` | the hand-off views and their checks |
| `make signoff` | every stage to GDS, the full sign-off run, the project's own checks on the final database (`make own-checks`), the worst paths, then the hand-off views and their checks |

`build/` may be a link to a cache folder; everything in it is rebuilt from the committed files.
`THREADS` sets the sign-off command's jobs and, unless `FLOW_THREADS` is given, the flow's threads; the flow repeats exactly at a fixed `FLOW_THREADS`,
and release 1.1's layout is that of `FLOW_THREADS=6` (runs r9 and r10).
`scripts/ir_estimate.tcl` estimates a rail's static drop with OpenROAD's grid analyser, to rank grid and bump options before routing (run i1); it decides nothing.

## Documents

- `doc/specification.rst`: the design, clocks, resets, modes, floorplan and targets
- `doc/interface.rst`: ports, registers and the behaviour at them, written to verify from
- `doc/test_protocol.rst`: the scan chains and the test procedure
- `doc/design_review.rst`: faults found in the plan and in later changes, their fixes and the tests that cover them
- `doc/integration.rst`: the chip top's side of the block
- `doc/release-1.1.rst`, `doc/release-1.0.rst`: the release notes
- `runs/`: the run table and a record of each run that decided something
