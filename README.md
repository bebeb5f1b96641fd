# Varazze-AWG

Varazze-AWG is the digital generator of a two-band arbitrary waveform generator, built as one flat ASAP7 block, `varazze_awg`.
A sequencer plays stored segments in both bands in lockstep. Each band filters four complex samples a word through a symmetric crossover FIR,
rotates them by an NCO and a tracking correction phase, adds two pilot tones 30 dB below full scale,
and drives a 12-bit I and Q DAC word and a marker at 1 GS/s (`dac_clk`, 1.0 GHz).
A loopback estimator on `adc_clk` (500 MHz) measures the four pilots with a Goertzel bank and a CORDIC and corrects each band's frequency through a PI loop.
Control is APB3 on `apb_clk` (100 MHz). The RTL is Verilog; the flow is ORFS synthesis followed by the project's own OpenROAD stages to GDS.

![routed varazze_awg](runs/final_small.png)

The picture is the routed design of run r7 on the RTL-freeze outline, supply nets and fill hidden (segment memories at the north-west and north,
plan and sequence memories in the centre column, estimator and capture memories above the PLL keep-out in the south-east corner).

## Status

**Release 1.0** is commit `fb65ba1`. On it:
- `make signoff THREADS=11`, run once as one command in a clean checkout with an empty build folder (run r7), built every stage from the RTL
  to GDS, ran the sign-off command in full, the project's own checks and the hand-off views with their checks, and ended with
  `make signoff: every part passed` after 2 h 21 min (8,494 s). Its sign-off run printed
  `SIGNOFF PASS varazze_awg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, and its figures are the ones in the tables below.
- `signoff run signoff/varazze_awg.toml --release` on that build printed

      SIGNOFF PASS varazze_awg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- CI (`bash .ci/run`) on a clean clone with an empty HOME: 7 passed, 0 failed, in 19 minutes (`THREADS=4`).

Every check of the design passes in func, shift and capture at SS, TT and FF on extracted parasitics, the die area meets its goal,
every target that the project's own checks measure is met, and `signoff/pending` is empty.

An earlier candidate, commit `c052f28` (run r5), also gave SIGNOFF PASS with `--release`, but missed the `adc_clk` insertion in shift
(367.1 ps against 350 ps) and had no `make signoff` from a clean checkout. Its record named the wrong cause: the late sinks hung below one slow
net of the adc tree, not below the split clock leaf (run r6). The ECO stage now splits such nets too, in a clock pass of its own ahead of the
timing repair, and the insertion is 330.8 ps.

Closed in this pass: the outline fixed at RTL freeze is laid out (52.9% utilization); static IR drop is 2.29% and 2.42% with the bump array that
the integration notes now require and a dense M8 and M9 grid (was 5.52% and 5.75%); the bench run `scan` passes on the final netlist after the
shift-enable hold-off; the ECO stage recovers from DRT-1231 and mends slow clock nets without adding a level; the flow's macro stop has its bad
input; the surviving mutants have better tests or an argument below; `tests/occ` catches the missing interlock on the dac side too; the hand-off
views are built and checked; `make signoff` reproduces the sign-off from a clean checkout.

Open:
- The flow's constraints do not carry the shift-mode budgets of the functional inputs; the ECO stage adds them before its repair.
- The items under Known weaknesses below.

**RTL freeze.** The RTL was frozen at commit `3f0f516`. It changed once after the freeze, in `843ba63`: each clock controller holds its domain's
shift enable off until it has stopped the functional clock, because the bench run `scan` failed on the final netlist of run r2 (design review T1).
The outline fixed at the freeze, 242.784 x 151.740 um (36,840 um2), is laid out from run r3 on.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 1 sample per band per `dac_clk` cycle (1000 per kcycle) | 1000 samples per kcycle, every sample equal to the model | bench `workload`, sign-off run r7 |
| Tracking latency | 30 `adc_clk` + 16 `dac_clk` cycles (76 ns) | 57.25 ns (at most 57.25 ns over ten window-grid phases) | bench `estimator`, sign-off run r7 |
| Setup, all modes, SS, TT and FF | 0 ps | +15.5 ps worst (func and capture, SS) | sign-off run r7 (extracted) |
| Hold, all modes, SS, TT and FF | 0 ps | +5.3 ps worst (func, shift and capture, FF) | sign-off run r7 (extracted) |
| Skew per fast domain, func, shift and capture, SS and FF | 80 ps | at most 39.8 ps (`dac_clk`) and 38.8 ps (`adc_clk`) | `make clock-check` on run r7, extracted |
| Insertion per fast domain, controller included | 350 ps | `dac_clk` at most 293.3 ps; `adc_clk` 291.0 ps in func and capture, 330.8 ps in shift (SS) | `make clock-check` on run r7, extracted |
| DAC output register group | balanced | 50 registers within 22.6 ps | `make clock-check` on run r7 |
| Clock slew at the registers | 60 ps at TT | 38.0 ps | sign-off run r7 |
| SLVT share | at most 35% of cells | 14.8% (15,267 of 102,842 cells) | `make flow-check` on run r7 |
| Utilization (cells and macros over core less keep-out) | 53% | 52.9% (12,598 um2 of cells, 5,155 um2 of macros, 33,551 um2) | `make flow-check` on run r7 |
| Die area | at most 36,850 um2 | 36,840 um2 (242.784 x 151.740 um) | sign-off run r7 |
| Static IR drop | 3% per rail | 2.29% on `VDD`, 2.42% on `VSS`, both at `u_seq_ram` | sign-off run r7 |
| DRC, LVS, routing | clean | pass (DRC on 80 of 400 windows; SRAMs as black boxes); 0 router violations | sign-off run r7 |
| Power | none stated | 48.8 mW at the workload (SRAMs 28.2 mW, an estimate) | sign-off run r7 |
| Scan chains | 16, one domain each, lengths within 10% per domain | 10 dac (514 flops), 5 adc (474 to 475), 1 apb (637) | `make flow-check` on run r7 |
| Scan shift | every chain shifts its pattern, also after a capture and after a joint entry | pass: 10 x 514, 4 x 474, 1 x 475 and 1 x 637 flops in three shifts; on both entries no domain clock edge found the shift enable at 1 | `tests/scan` on run r7 |
| Clock controller pulses | two full-width pulses per capture, no short pulse, no functional edge while shifting | pass, with every fault turned down | `tests/occ` |
| Four-state reset | no control output unknown after reset | pass | `tests/fourstate` |
| Gate simulation | every bench run on both netlists | 22 of 22 | sign-off run r7 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.7% of branches | sign-off run r7 |
| Mutants | 85% of all, 70% in control | 29 of 30, 16 of 20 | sign-off run r7 |

Runs are listed in `runs/runs.rst`, with a record of each in `runs/` (i1 bump array and grid, p6 placement density, e1 ECO recovery,
r3 the first routed run on the frozen outline, r4 the clock-leaf split, r5 the first signed-off run, r6 the adc tree's slow nets and the ECO
stage in two passes, r7 the release run). Run r7 is `make signoff THREADS=11` in a clean checkout of `fb65ba1` with an empty build folder.

## Hand-off views

`make handoff` writes the views into `build/handoff/` from the final database and its SPEF, and `make handoff-check` checks each one and
then gives each check the bad inputs in `tests/cases/handoff_*`, which it must turn down. `make signoff` runs both after the sign-off command.
The first line of each view names the script that wrote it and the database with its SHA-256 (the GDS carries that line as its library name).
The views are built, not committed. What they contain is described in the integration notes (Hand-off views).

| View | File in `build/handoff/` | Written by | Checked by | Result on run r7 |
|---|---|---|---|---|
| GDS | `varazze_awg.gds` | the platform's KLayout script on the hand-off DEF, then `handoff/physical_gds.py` | equal in cells, instances and shapes to the GDS that the sign-off run judged (found by its SHA-256 in the run's report); each SRAM an empty cell placed as often as the DEF places it; the run's DRC and LVS passed | pass: equal to the judged GDS; 6 SRAM references without layout; the run's DRC and LVS passed |
| DEF | `varazze_awg.def` | `handoff/physical_views.tcl` | read back into OpenROAD against the database: die, pins, every instance's master, place and orientation, every net's connections and wire, blockages | pass: 188 pins, 252,155 instances, 103,503 nets equal |
| LEF abstract | `varazze_awg.lef` | `handoff/lef_abstract.tcl` | read back into OpenROAD against the DEF's pins (direction, use, layer, box), obstructions by layer, the keep-out free on M1 to M5, each bump feed point on an M9 pin of its rail; the block alone in a test top with every signal pin routed | pass: 188 of 188 pins; obstructions complete; keep-out free on M1 to M5; 13 and 13 feed points on their straps; 186 pins routed with 0 violations in the test top |
| netlists | `varazze_awg.v`, `varazze_awg_physical.v` | `handoff/physical_views.tcl` | equal, instance by instance and pin by pin, to the netlists that the sign-off run exported from the database whose GDS its LVS compared | pass: 102,848 instances equal in both; every DEF component in the physical netlist |
| SPEF | `varazze_awg_SS.spef`, `varazze_awg_FF.spef` | `handoff/timing_spef.py` from the flow's extraction | line by line against the sign-off run's extraction | pass: equal apart from the date line (5,023,490 lines each) |
| SDC | `varazze_awg_MODE_CORNER.sdc`, func, shift and capture at SS and FF | `handoff/sdc_write.tcl`, `handoff/sdc_resolve.py` | each read by OpenSTA on the final netlist and SPEF; worst setup and hold against the sign-off run's within 0.5 ps, each port's slack against the mode SDC within 0.1 ps | pass: all six; worst setup and hold equal to sign-off's (for example shift FF hold 5.256 ps against 5.3); 186 ports within 0.001 ps |
| Liberty | `varazze_awg_func_SS.lib`, `varazze_awg_func_FF.lib` | `handoff/liberty_write.tcl`, one corner a session, without a driving cell | the model in a wrapper against flat timing at each port: inputs within 0.5 ps, output setup within 2 ps, output hold 0 to 25 ps above flat, since the writer keeps only the late clock-to-output delay | pass: 159 ports; inputs within 0.002 ps; output setup within 0.71 ps; output hold above flat by at most 22.3 ps (SS) and 13.7 ps (FF) |
| scan | `scan/varazze_awg.scan_chains`, `scan/varazze_awg.scan_protocol.json` | `handoff/scan_chains.tcl`, `handoff/scan_protocol.py` | chains traced again flop by flop in a netlist of the database; the protocol against the chains (ports, lengths, domains, one domain a chain, 10% in a domain, shift cycles) and against a simulation of the RTL controllers for the launch and capture edges | pass: 16 chains, 8,148 flops; dac launch and capture at edges 20 and 21, adc at 12 and 13, at every phase |
| power and IR | `power/varazze_awg.power.rpt`, `ir/varazze_awg.{VDD,VSS}.ir.rpt`, `ir/varazze_awg.{VDD,VSS}.drop.png` | `handoff/power_report.py`, `handoff/ir_report.py`, `handoff/ir_map.py` | the instance sum and the SRAM additions against the sign-off run's power; the worst pin against the solver's log; each map read back with a marker at every feed point | pass: 48.80 mW; worst drop 16.1 mV (VDD) and 17.0 mV (VSS); 13 of 13 feed points marked on each map |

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
- The ECO stage's clock-leaf split uses 55 ps at the slow corner as a stand-in for sign-off's 60 ps at TT, a ratio read on one run (r3).
  Its split of tree nets uses 90 ps at a buffer's input, set between the readings of one run (r6: the three adc nets it splits read 100.1 to
  199.5 ps, no dac net over 79 ps). A copy of a driver lengthens the net that feeds it, and nothing bounds that net's slew but the sign-off limits.
  Its DRT-1231 recovery ran once on a provoked case (run e1); the stop after a repeated net has not run.
- The slow nets of the adc tree come from the clock-tree stage, which is unchanged: the ECO stage mends them after routing, so a change that
  moves the tree can bring others, and only the ECO stage's 90 ps rule would catch them.
- The ECO stage's clock pass times its edits on the extraction of the database before them; only the repair pass, on its own extraction, is
  accurate (run r6b). Each pass runs a detailed route over the whole design.
- The shift-mode budgets of the functional inputs are added in the ECO stage, not in the flow's constraints, so their hold is repaired only after routing.
- The `adc_clk` controller stands at the centre of its registers, not at its pin as the plan had it, and each controller's own registers get a clock buffer at global route.
- The IR feed points are the bump sites moved onto the nearest M9 strap of their rail, by up to 8.3 um, each fed as one point; the chip's drop to the bumps adds to the block's.
- Power and IR drop count each SRAM at its Liberty power plus the limits' macro power, as sign-off adds them, so the memories' share (28.2 mW of 48.8) is an estimate.
- DRC ran on 80 of the die's 400 windows, as the command samples them, and the SRAMs have no layout; LVS traced the metal to the cells' pins with the SRAMs as black boxes.
- In shift, hold is not checked on D paths between domains, because SE selects SI at every scan flop; `tests/scan` traces every scan flop's SE source.
- SLVT is allowed in the logic (the plan kept it for the clock network): with it the placed `dac_clk` slack is +41 ps, without it -41 ps.
- `FIR_TAPS` is 3 and the planned size was corrected to about 100,000 cells (specification, Size), with the chains 10 dac, 5 adc and 1 apb.
- The Liberty models hold no OCV derate, their input arcs assume a sharp edge, and their hold figures at the outputs are optimistic (integration notes, Hand-off views);
  no TT model and no shift or capture model is delivered.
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
| `make flow-check`, `clock-check` (with `CLOCK_DB` and `CLOCK_SPEF`), their `-cases` targets, `macro-check-cases` | the project's floorplan, scan, utilization, SLVT, clock and macro checks, and the bad inputs that they must turn down |
| `make final-picture`, `make bump-sources` | the layout picture of the routed design; the IR feed points for the sign-off configuration |
| `make bench`, `make function` | sign-off's function checks |
| `make occ`, `make fourstate`, `make scan-sim` | the project's own simulations |
| `make cases` | regenerates the bench's vectors in `tests/cases/` from `model/` |
| `make handoff`, `make handoff-check` | the hand-off views and their checks |
| `make signoff` | every stage to GDS, the full sign-off run, the project's own checks on the final database (`make own-checks`), then the hand-off views and their checks |

`build/` may be a link to a cache folder; everything in it is rebuilt from the committed files.
`scripts/ir_estimate.tcl` estimates a rail's static drop with OpenROAD's grid analyser, to rank grid and bump options before routing (run i1); it decides nothing.

## Documents

- `doc/specification.rst`: the design, clocks, resets, modes, floorplan and targets
- `doc/interface.rst`: ports, registers and the behaviour at them, written to verify from
- `doc/test_protocol.rst`: the scan chains and the test procedure
- `doc/design_review.rst`: faults found in the plan and in later changes, their fixes and the tests that cover them
- `doc/integration.rst`: the chip top's side of the block
- `doc/release-1.0.rst`: the release notes
- `runs/`: the run table and a record of each run that decided something
