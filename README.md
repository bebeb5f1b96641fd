# Varazze-AWG

Varazze-AWG is the digital generator of a two-band arbitrary waveform generator, built in ASAP7 as one flat block, `varazze_awg`.
A sequencer plays stored segments in both bands in lockstep, and each band filters four complex samples a word through a symmetric crossover FIR,
rotates them by an NCO and a tracking correction phase, adds two pilot tones 30 dB below full scale, and drives a 12-bit I and Q DAC word and a marker at 1 GS/s (`dac_clk`, 1.0 GHz).
A loopback estimator on `adc_clk` (500 MHz) measures the four pilots with a Goertzel bank and a CORDIC and corrects each band's frequency through a PI loop, and control is APB3 on `apb_clk` (100 MHz).

![routed varazze_awg](runs/final_small.png)

The picture is the routed design of release 1.3 (run r13; the picture from run r15 is byte-identical) on the RTL-freeze outline, supply nets and fill hidden (segment memories at the north-west and north,
plan and sequence memories in the centre column, estimator and capture memories above the PLL keep-out in the south-east corner).

## Targets and results

The results are those of release 1.3, run r15 (`make signoff` in a clean checkout of `53d4612`, then `signoff run --release`). Runs r13 (the working build) and r14 (an earlier clean checkout) gave the same figures.

| Target | Required | Release 1.3 (run r15) | Measured by |
|---|---|---|---|
| Throughput | 1 sample per band per `dac_clk` cycle (1000 per kcycle) | 1000 samples per kcycle, every sample equal to the model | bench `workload` in the sign-off run |
| Tracking latency | 30 `adc_clk` + 16 `dac_clk` cycles (76 ns) | 57.25 ns (at most 57.25 ns over ten window-grid phases) | bench `estimator` in the sign-off run |
| Setup, all modes, SS, TT and FF | 0 ps | +53.7 ps worst (func and capture, SS) | sign-off run (extracted) |
| Hold, all modes, SS, TT and FF | 0 ps | +7.9 ps worst (func, shift and capture, FF) | sign-off run (extracted) |
| Skew per fast domain, func, shift and capture, SS and FF | 80 ps | at most 46.5 ps (`dac_clk`) and 46.7 ps (`adc_clk`) | `make clock-check`, extracted |
| Insertion per fast domain, controller included | 350 ps | `dac_clk` at most 298.7 ps; `adc_clk` 301.8 ps in func and capture, 344.5 ps in shift (SS) | `make clock-check`, extracted |
| DAC output register group | balanced | 50 registers within 19.9 ps | `make clock-check` |
| Clock slew at the registers | 60 ps at TT | 51.5 ps | sign-off run |
| SLVT share | at most 35% of cells | 15.2% (15,817 of 103,883 cells) | `make flow-check` |
| Utilization (cells and macros over core less keep-out) | 53% | 53.4% (12,735 um2 of cells, 5,155 um2 of macros, 33,524 um2) | `make flow-check` |
| Die area | at most 36,850 um2 | 36,840 um2 (242.784 x 151.740 um) | sign-off run |
| PLL keep-out | a square of a third of the block height (50.580 um), nothing of the block inside on M1 to M7 | 50.760 um (whole rows), west face at x = 192.024 um; no cell, row, rail or strap inside | `make flow-check` |
| Static IR drop | 3% per rail | 2.31% on `VDD`, 2.45% on `VSS`, both at `u_seq_ram` | sign-off run |
| DRC, LVS, routing | clean | pass (DRC on 80 of 400 windows; SRAMs as black boxes); 0 router violations | sign-off run |
| Power | none stated | 48.9 mW at the workload (SRAMs 28.2 mW, an estimate) | sign-off run |
| Scan chains | 16, one domain each, lengths within 10% per domain | 10 dac (514 flops), 5 adc (474 to 475), 1 apb (638) | `make flow-check` |
| Scan shift | every chain shifts its pattern, also after a capture and after a joint entry | pass: 10 x 514, 4 x 474, 1 x 475 and 1 x 638 flops in three shifts; on both entries no domain clock edge found the shift enable at 1 | `tests/scan` |
| Clock controller pulses | two full-width pulses per capture, no short pulse, no functional edge while shifting | pass, with every fault turned down | `tests/occ` |
| Four-state reset | no control output unknown after reset | pass | `tests/fourstate` |
| Gate simulation | every bench run on both netlists | 24 of 24 | sign-off run |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.3% of branches | sign-off run |
| Mutants | 85% of all, 70% in control | 29 of 30, 17 of 20 | sign-off run |

## Status

**Release 1.3** has a layout of its own, built from RTL that sends the DAC words in offset binary (mid-scale, 0x800, in reset)
and whose APB bridge ends a transfer cut by an APB reset at most once, with `apb_pslverr` = 1 when it had taken it before the reset.
Its PLL keep-out covers a third of the block height, rounded up to whole rows (release notes 1.3).
Run r15 built it from the RTL in a clean checkout at six flow threads: `make signoff` printed `SIGNOFF PASS varazze_awg: 29 passed`, the own checks, worst paths and hand-off
views all passed (`make signoff: every part passed`), and `signoff run --release` on its build printed `SIGNOFF PASS varazze_awg: 29 passed`, with release true and nothing left unrun (run record r15).

**Release 1.2** is commit `df6ef4b`: release 1.1 with a metal-only ECO for the offset-binary words (run r12, SIGNOFF PASS with `--release`).
Its ECO scripts and patches stay in `eco/`, with `scripts/base_digest.tcl`, `scripts/base_digest_check.sh`, `tests/cases/base_digest_*` and
`signoff/varazze_awg_eco1.toml`, outside the build and CI. They run at commit `df6ef4b`, not on release 1.3's sources, whose RTL already carries the patches.

**Release 1.1** is commit `4d89f06` (run r10), and **release 1.0** is commit `fb65ba1` (run r7), each SIGNOFF PASS with `--release` (release notes 1.1 and 1.0).
The weaknesses that stay open are listed in the specification, section Known weaknesses, and the limits of the worst setup path in section Worst paths and setup margin.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, the standalone OpenSTA (`sta`, for the hand-off checks), Yosys, Verilator, Icarus Verilog, KLayout and Python 3 (standard library only).
Only `SIGNOFF PASS` from `signoff run` on the project's configuration (`signoff/varazze_awg.toml`) is a sign-off.

## Test command

    bash .ci/run

It installs the Debian packages that the checks call, then runs `make ci`:
the function checks (`signoff run signoff/varazze_awg.toml --only lock,design,bench,coverage,mutants`),
the clock-controller and four-state simulations, the flow through global placement (`make gpl`),
`signoff run --early` on the placed database, the floorplan, scan and macro checks with their bad cases
(`make flow-check flow-check-cases macro-check-cases`), and the scan shift simulation on that database.

## Building

The RTL is Verilog, and the flow is ORFS synthesis followed by the project's own OpenROAD stages to GDS.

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
| `make signoff` | every stage to GDS, the sign-off run with the project's own checks and the worst paths beside it, then the hand-off views with their checks |

`build/` may be a link to a cache folder; everything in it is rebuilt from the committed files.
`THREADS` sets the sign-off command's jobs. The flow's threads are `FLOW_THREADS`, which is 6 unless given, because the flow repeats exactly only at a fixed thread count
and the released layout is that of six threads.
`scripts/ir_estimate.tcl` estimates a rail's static drop with OpenROAD's grid analyser, to rank grid and bump options before routing (run i1); it decides nothing.

## Hand-off views

`make handoff` writes the views into `build/handoff/` from the final database and its SPEF, and `make handoff-check` checks each one and then gives
each check the bad inputs in `tests/cases/handoff_*`, which it must turn down.
The views are built, not committed. Their contents are described in the integration notes (Hand-off views), and how each is checked in the release notes 1.1 (Hand-off views).

## Documents

- `doc/specification.rst`, the specification: the design, clocks, resets, modes, floorplan, targets, worst paths and known weaknesses
- `doc/interface.rst`, the interface manual: ports, registers and the behaviour at them, written to verify from
- `doc/test_protocol.rst`, the test protocol: the scan chains and the test procedure
- `doc/design_review.rst`, the design review: faults found in the plan and in later changes, their fixes and the tests that cover them
- `doc/integration.rst`, the integration notes: the chip top's side of the block
- `doc/release-1.3.rst`, `doc/release-1.2.rst`, `doc/release-1.1.rst`, `doc/release-1.0.rst`: the release notes 1.3, 1.2, 1.1 and 1.0
- `runs/runs.rst`: the run table, with a record in `runs/` of each run that decided something
