# Varazze-AWG

Varazze-AWG is the digital generator of a two-band arbitrary waveform generator, built as one flat ASAP7 block, `varazze_awg`.
A sequencer plays stored segments in both bands in lockstep. Each band filters four complex samples a word through a symmetric crossover FIR,
rotates them by an NCO and a tracking correction phase, adds two pilot tones 30 dB below full scale,
and drives a 12-bit I and Q DAC word and a marker at 1 GS/s (`dac_clk`, 1.0 GHz).
A loopback estimator on `adc_clk` (500 MHz) measures the four pilots with a Goertzel bank and a CORDIC and corrects each band's frequency through a PI loop.
Control is APB3 on `apb_clk` (100 MHz). The RTL is Verilog; the flow is ORFS synthesis followed by the project's own OpenROAD stages to GDS.

![routed varazze_awg](runs/final_small.png)

The picture is the routed design of run r2, supply nets and fill hidden (segment memories at the north-west and north, plan and sequence memories
in the centre column, estimator and capture memories above the PLL keep-out in the south-east corner).

## Status

The design is **not signed off**: `signoff run signoff/varazze_awg.toml` on run r2 ends in SIGNOFF OPEN: 26 checks pass, and the two that fail, gate simulation and static IR drop, are listed as open.
The full flow runs from RTL to a routed, filled GDS with no router violation, timing is met in func, shift and capture at SS and FF on extracted parasitics, and DRC, LVS, equivalence, crossings and the electrical and clock checks pass.
Every miss is a row in `signoff/pending`.

**RTL freeze.** The RTL is frozen at its state in commit `3f0f516`; the first full pass (runs r1 and r2) called for no RTL change.
Its fixes were in the bench, the constraints configuration and the flow. The outline that 53% utilization gives on the routed area of run r2
is 242.784 x 151.740 um, 36,840 um2 (specification, Outline); the layout still uses the first outline, 245.4 x 153.4 um.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 1 sample per band per `dac_clk` cycle (1000 per kcycle) | 1000 samples per kcycle, every sample equal to the model | bench `workload`, sign-off run r2 |
| Tracking latency | 30 `adc_clk` + 16 `dac_clk` cycles (76 ns) | 57.25 ns | bench `estimator`, sign-off run r2 |
| Setup, all modes, SS | 0 ps | +14.5 ps worst over every mode and corner | sign-off run r2 (extracted) |
| Hold, all modes, SS and FF | 0 ps | +4.5 ps worst over every mode and corner | sign-off run r2 (extracted) |
| Skew and insertion delay per fast domain, func, shift and capture, SS and FF | 80 ps, 350 ps | skew at most 55.0 ps; insertion at most 287.3 ps in func and capture, 329.3 ps in shift (`adc_clk` from `scan_clk`); DAC output registers within 19.6 ps | `make clock-check` on run r2, extracted |
| SLVT share | at most 35% of cells | 15.0% (15,537 of 103,288 cells) | `make flow-check` on run r2 |
| Utilization (cells and macros over core less keep-out) | 53% | 51.9% on the first outline (12,630 um2 of cells, 5,155 um2 of macros); 53% gives the RTL-freeze outline below | `make flow-check` on run r2 |
| Static IR drop | 3% per rail | 5.52% on `VDD`, 5.75% on `VSS` (miss), with the assumed bumps of the integration notes | sign-off run r2 |
| DRC, LVS, routing | clean | DRC, LVS and routing pass (DRC on 80 of 400 windows; SRAMs as black boxes) | sign-off run r2 |
| Power | none stated | 48.7 mW at the workload (SRAM powers as the limits state) | sign-off run r2 |
| Scan chains | 16, one domain each, lengths within 10% per domain | 10 dac (514 flops), 5 adc (474 to 475), 1 apb (637) | `make flow-check` on run r2 |
| Scan shift | every chain shifts its pattern, also after a capture | pass: 10 x 514, 4 x 474, 1 x 475, 1 x 637 flops | `tests/scan` on run r2 |
| Clock controller pulses | two full-width pulses per capture, no short pulse | pass | `tests/occ` |
| Four-state reset | no control output unknown after reset | pass | `tests/fourstate` |
| Gate simulation | every bench run on both netlists | 21 of 22: run `scan` fails on the final netlist (miss); `scan_ordered` and the other runs pass on both | sign-off run r2 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.7% of branches (also in CI) | sign-off run r2 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 15 of 20 | sign-off run r2 |

Runs are listed in `runs/runs.rst`, with a record of each in `runs/`. Run r2 is the flow of commit `e366f44` at 8 threads, from global route on
after the clock trees of run c3, then `signoff run` and the own checks of `make own-checks`; its figures are in `runs/r2-signoff.rst`.
CI (`bash .ci/run`) passed on clean clones of `e366f44` and `d651c96` with an empty HOME (7 passed, 0 failed each).
`make signoff` has not yet been run as one command from a clean checkout: its parts ran from an empty build folder as `make cts` (runs c2 and c3)
and `make gds` (run r2), with the sign-off run and the own checks started by hand on the result.

Open items: static IR drop on both rails and the gate-level failure of the bench run `scan` (both in `signoff/pending`, with their diagnosis in `runs/r1-routed.rst`); the RTL-freeze outline, which is derived but not laid out; the hand-off views; the surviving mutants below.

## Known weaknesses and departures from the plan

- Mutants that survive the bench: the reset values of `u_adc.u_track.done`, `u_dac.u_sequencer.slot_q` and the CORDIC's valid pipe,
  two conditions in the correction sender `word_tx`, the bridge's `penable_q` reset and the plan memory model's enable.
  None of them changes a port in the bench's runs: they resend an unchanged word, move an internal frame phase, or act only inside a reset.
- The bench's `scan` and `scan_ordered` runs pass through shift without `scan_clk` pulses, because the RTL has no chains; the shift path itself is
  covered only by the scan shift simulation on the netlist.
- The bench run `scan` fails at gate level on the final netlist (listed in `signoff/pending`). It enters shift by raising `scan_mode` and `scan_en` together,
  and the two or three functional edges that each controller passes before it stops then shift the chains. The design keeps no state through
  that entry; the interface manual now asks the tester to raise `scan_mode` first, which `scan_ordered` follows and passes. The RTL was not changed for it.
- Static IR drop misses 3% on both rails (5.52% and 5.75%) with the assumed bumps of the integration notes fed as points. The drop peaks at the SRAMs on the
  north edge and in the north-east corner, far from the assumed bump rows and columns (`runs/r1-routed.rst`). Neither the grid nor the bump assumption was changed yet.
- The ECO stage's repair path routed cleanly on run r2 (one hold and one slew buffer). Forced on run r1, its detailed route stopped with DRT-1231 on a net that it had not touched,
  and the stage has no recovery for that yet.
- The `adc_clk` controller stands at the centre of its registers, not at its pin as the plan had it, and each controller's own registers get a clock buffer at global route,
  after the tree (`runs/c3-adc-controller.rst`, `runs/r1-routed.rst`).
- The IR feed points are the assumed bumps moved onto the nearest M9 strap of their rail, by up to 8.7 um (integration notes, Supply and bumps).
- DRC ran on 80 of the die's 400 windows, as the command samples them, and the SRAMs have no layout; LVS traced the metal to the cells' pins with the SRAMs as black boxes.
- Power and IR drop use the SRAM powers that the limits state, since the SRAMs' Liberty has none that the workload can use.
- The clock controller's scan-side interlock shows only in `tests/occ` case 6, which breaks the tester's 40 ns rule on purpose,
  and only on the adc side: on the 1 ns clock its absence leaves a low time of exactly half a period.
- The flow's stop on an illegal macro has not been given a bad input; the stops on a constraint that matches nothing and on an unconnected supply have.
- In shift, hold is not checked on D paths between domains, because scan_en selects SI at every scan flop (`constraints/shift.sdc`).
  That every domain flop is a scan flop is checked by `make flow-check`; that no other domain reaches the reset synchronizers rests on reading the RTL.
- SLVT is allowed in the logic (the plan kept it for the clock network): with it the placed `dac_clk` slack is +41 ps, without it -41 ps.
- `FIR_TAPS` is 3, the outline 245.4 x 153.4 um and the chains 10 dac, 5 adc and 1 apb, all because the design is about twice the plan's size.
  The outline at RTL freeze (242.8 x 151.7 um) has not been laid out yet.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 (standard library only).
Only `SIGNOFF PASS` from `signoff run signoff/varazze_awg.toml` is a sign-off.

## Test command

    bash .ci/run

It installs the Debian packages that the checks call, then runs `make ci`:
the function checks (`signoff run signoff/varazze_awg.toml --only lock,design,bench,coverage,mutants`),
the clock-controller and four-state simulations, the flow through global placement (`make gpl`),
`signoff run --early` on the placed database, and the floorplan and scan check with its bad case
(`make flow-check flow-check-cases`), and the scan shift simulation on that database.

## Building

| Command | Result |
|---|---|
| `make synth`, `floorplan`, `pdn`, `scan`, `gpl`, `place`, `cts`, `grt`, `route`, `fill`, `eco`, `final`, `gds` | each stage's database in `build/flow/`; a stage reruns only when the content of its inputs changes; `make` builds the GDS |
| `make flow-check`, `clock-check` (with `CLOCK_DB` and `CLOCK_SPEF`), their `-cases` targets | the project's floorplan, scan, utilization, SLVT and clock checks, and the bad inputs that they must turn down |
| `make final-picture`, `make bump-sources` | the layout picture of the routed design; the IR feed points for the sign-off configuration |
| `make bench`, `make function` | sign-off's function checks |
| `make occ`, `make fourstate`, `make scan-sim` | the project's own simulations |
| `make cases` | regenerates the bench's vectors in `tests/cases/` from `model/` |
| `make signoff` | every stage to GDS, the full sign-off run, then the project's own checks on the final database (`make own-checks`) |

`build/` may be a link to a cache folder; everything in it is rebuilt from the committed files.

## Documents

- `doc/specification.rst`: the design, clocks, resets, modes, floorplan and targets
- `doc/interface.rst`: ports, registers and the behaviour at them, written to verify from
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them
- `doc/integration.rst`: notes for the chip top
- `runs/`: the run table and a record of each run that decided something
