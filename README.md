# Varazze-AWG

Varazze-AWG is the digital generator of a two-band arbitrary waveform generator, built as one flat ASAP7 block, `varazze_awg`.
A sequencer plays stored segments in both bands in lockstep. Each band filters four complex samples a word through a symmetric crossover FIR,
rotates them by an NCO and a tracking correction phase, adds two pilot tones 30 dB below full scale,
and drives a 12-bit I and Q DAC word and a marker at 1 GS/s (`dac_clk`, 1.0 GHz).
A loopback estimator on `adc_clk` (500 MHz) measures the four pilots with a Goertzel bank and a CORDIC and corrects each band's frequency through a PI loop.
Control is APB3 on `apb_clk` (100 MHz). The RTL is Verilog; the flow is ORFS synthesis followed by the project's own OpenROAD stages to GDS.

![routed varazze_awg](runs/final_small.png)

The picture is the routed design of run r4 on the RTL-freeze outline, supply nets and fill hidden (segment memories at the north-west and north,
plan and sequence memories in the centre column, estimator and capture memories above the PLL keep-out in the south-east corner).

## Status

{{STATUS}}

**RTL freeze.** The RTL was frozen at commit `3f0f516`. It changed once after the freeze, in `843ba63`: each clock controller holds its domain's
shift enable off until it has stopped the functional clock, because the bench run `scan` failed on the final netlist of run r2 (design review T1).
The outline fixed at the freeze, 242.784 x 151.740 um (36,840 um2), is laid out from run r3 on.

{{TARGETS}}

Runs are listed in `runs/runs.rst`, with a record of each in `runs/` (i1 bump array and grid, p6 placement density, e1 ECO recovery,
r3 the first routed run on the frozen outline, r4 the signed-off run). Run r4 is the flow of commit `b744000` at 8 threads; r3 is the same flow
before the ECO stage's clock-leaf split and before the last shift constraints.

## Hand-off views

`make handoff` writes the views into `build/handoff/` from the final database and its SPEF, and `make handoff-check` checks each one and
then gives each check the bad inputs in `tests/cases/handoff_*`, which it must turn down. `make signoff` runs both after the sign-off command.
The first line of each view names the script that wrote it and the database with its SHA-256 (the GDS carries that line as its library name).
The views are built, not committed. What they contain is described in the integration notes (Hand-off views).

{{HANDOFF}}

## Known weaknesses and departures from the plan

{{WEAKNESSES}}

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
