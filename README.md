# Varazze-AWG

Varazze-AWG is the digital generator of a two-band arbitrary waveform generator, built in ASAP7 as one flat block, `varazze_awg`.
A sequencer plays stored segments in both bands in lockstep, and each band filters four complex samples a word through a symmetric crossover FIR,
rotates them by an NCO and a tracking correction phase, adds two pilot tones 30 dB below full scale, and drives a 12-bit I and Q DAC word and a marker at 1 GS/s (`dac_clk`, 1.0 GHz).
A loopback estimator on `adc_clk` (500 MHz) measures the four pilots with a Goertzel bank and a CORDIC and corrects each band's frequency through a PI loop, and control is APB3 on `apb_clk` (100 MHz).

![routed varazze_awg](runs/final_small.png)

The picture is the routed design of release 1.2 (run r11, the ECO database) on the RTL-freeze outline, supply nets and fill hidden (segment memories at the north-west and north,
plan and sequence memories in the centre column, estimator and capture memories above the PLL keep-out in the south-east corner).
Release 1.2 differs from release 1.1 only in the metal of eleven nets near the DAC port registers, shown in `runs/r11_closeup_dac1_i.png`.

## Targets and results

The results are those of release 1.2, runs r11 and r12 (the ECO of release 1.2 on release 1.1's database, signed off with `signoff/varazze_awg_eco1.toml`), which gave the same figures.
Where release 1.1 (run r10) gave another figure, it is given in parentheses.

| Target | Required | Release 1.2 (runs r11 and r12) | Measured by |
|---|---|---|---|
| Throughput | 1 sample per band per `dac_clk` cycle (1000 per kcycle) | 1000 samples per kcycle, every sample equal to the model | bench `workload` in the sign-off run |
| Tracking latency | 30 `adc_clk` + 16 `dac_clk` cycles (76 ns) | 57.25 ns (at most 57.25 ns over ten window-grid phases) | bench `estimator` in the sign-off run |
| Setup, all modes, SS, TT and FF | 0 ps | +18.4 ps worst (func and capture, SS) | sign-off run (extracted) |
| Hold, all modes, SS, TT and FF | 0 ps | +6.95 ps worst (shift, FF) (+6.76 ps) | sign-off run (extracted) |
| Skew per fast domain, func, shift and capture, SS and FF | 80 ps | at most 38.9 ps (`dac_clk`) and 46.9 ps (`adc_clk`) | `make clock-check`, extracted |
| Insertion per fast domain, controller included | 350 ps | `dac_clk` at most 294.6 ps; `adc_clk` 296.5 ps in func and capture, 336.6 ps in shift (SS) | `make clock-check`, extracted |
| DAC output register group | balanced | 50 registers within 13.6 ps | `make clock-check` |
| Clock slew at the registers | 60 ps at TT | 41.0 ps | sign-off run |
| SLVT share | at most 35% of cells | 14.7% (15,277 of 103,617 cells) | `make flow-check` |
| Utilization (cells and macros over core less keep-out) | 53% | 53.2% (12,706 um2 of cells, 5,155 um2 of macros, 33,551 um2) | `make flow-check` |
| Die area | at most 36,850 um2 | 36,840 um2 (242.784 x 151.740 um) | sign-off run |
| Static IR drop | 3% per rail | 2.29% on `VDD`, 2.42% on `VSS`, both at `u_seq_ram` | sign-off run |
| DRC, LVS, routing | clean | pass (DRC on 80 of 400 windows; SRAMs as black boxes); 0 router violations | sign-off run |
| Power | none stated | 48.8 mW at the workload (SRAMs 28.2 mW, an estimate) | sign-off run |
| Scan chains | 16, one domain each, lengths within 10% per domain | 10 dac (514 flops), 5 adc (474 to 475), 1 apb (637) | `make flow-check` |
| Scan shift | every chain shifts its pattern, also after a capture and after a joint entry | pass: 10 x 514, 4 x 474, 1 x 475 and 1 x 637 flops in three shifts; on both entries no domain clock edge found the shift enable at 1 | `tests/scan` |
| Clock controller pulses | two full-width pulses per capture, no short pulse, no functional edge while shifting | pass, with every fault turned down | `tests/occ` |
| Four-state reset | no control output unknown after reset | pass | `tests/fourstate` |
| Gate simulation | every bench run on both netlists | 24 of 24 (22 of 22) | sign-off run |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.3% of branches (99.4%, 98.7%) | sign-off run |
| Mutants | 85% of all, 70% in control | 29 of 30, 16 of 20 | sign-off run |
| ECO: cells added, removed, moved, resized | 0 each | 0 each | sign-off run, frozen check |
| ECO: nets routed again | at most the patch plan's bound (11) | 11 | sign-off run, frozen check; `eco/changed_nets.py` |
| ECO: base layers of the start | release 1.1's digest | equal | `make eco1-digest` |

## Status

**Release 1.2** sends the four DAC words in offset binary, with mid-scale (0x800) in reset, by a metal-only ECO on release 1.1's database
(`eco/`, release notes 1.2). Its flow, ECO and check scripts are those of commit `c036ec4`; the commits after it change documents only.
Run r12, `make signoff THREADS=8` in a clean checkout, rebuilt release 1.1's layout (equal to run r10's, and to its base-layer digest),
signed it off, ran the ECO and signed it off with `signoff/varazze_awg_eco1.toml` (`SIGNOFF PASS varazze_awg_eco1: 31 passed`),
then ran the own checks, the worst paths and the hand-off views from the ECO database, and ended with `make signoff: every part passed`
after 2 h 46 min (runs/r12-release.rst). `signoff run signoff/varazze_awg_eco1.toml --release` printed SIGNOFF PASS with release true on the builds of runs r11 and r12.
The ECO touches four spare inverters and eleven nets, and adds, removes, moves or resizes no cell (runs/r11-eco1.rst).
Open: a start built at another thread count could not be shown to fail the digest check, because eight threads gave release 1.1's layout exactly
(release notes 1.2, Known weaknesses).

**Release 1.1** is commit `4d89f06`, signed off as run r10 (`make signoff THREADS=12 FLOW_THREADS=6` in a clean checkout, SIGNOFF PASS with `--release`).
What it closed and the three clock figures that moved the wrong way are in the release notes 1.1. The weaknesses that stay open are listed in the specification, section Known weaknesses.

**Release 1.0** is commit `fb65ba1` (run r7, SIGNOFF PASS with `--release`). It stays as it was released (release notes 1.0).

The limits of the worst setup path are discussed in the specification, section Worst paths and setup margin.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, the standalone OpenSTA (`sta`, for the hand-off checks), Yosys, Verilator, Icarus Verilog, KLayout and Python 3 (standard library only).
Only `SIGNOFF PASS` from `signoff run` on the project's configuration (`signoff/varazze_awg.toml`, and `signoff/varazze_awg_eco1.toml` for the ECO) is a sign-off.

## Test command

    bash .ci/run

It installs the Debian packages that the checks call, then runs `make ci`:
the function checks (`signoff run signoff/varazze_awg.toml --only lock,design,bench,coverage,mutants`),
the clock-controller and four-state simulations, the flow through global placement (`make gpl`),
`signoff run --early` on the placed database, the floorplan, scan and macro checks with their bad cases
(`make flow-check flow-check-cases macro-check-cases`), and the scan shift simulation on that database.
For release 1.2 it also writes the patched copy (`make eco1-source`), runs the function checks of `signoff/varazze_awg_eco1.toml` and the
four-state simulation on that copy, and checks the committed base digests (`make eco1-digest-cases`).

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
| `make eco1-source`, `make eco1`, `make eco1-signoff` | the patched copy of the sources in `build/eco1/src`; the ECO database of release 1.2 in `build/eco1/`, after the check of its base layers; its sign-off |
| `make signoff` | release 1.1's database and its sign-off run, the ECO of release 1.2 and its sign-off run, then the project's own checks, the worst paths and the hand-off views with their checks on the ECO database |

`build/` may be a link to a cache folder; everything in it is rebuilt from the committed files.
`THREADS` sets the sign-off command's jobs. The flow's threads are `FLOW_THREADS`, which is 6 unless given, because the flow repeats exactly only at a fixed thread count
and release 1.1's layout is that of six threads (runs r9 and r10).
`scripts/ir_estimate.tcl` estimates a rail's static drop with OpenROAD's grid analyser, to rank grid and bump options before routing (run i1); it decides nothing.

## Hand-off views

`make handoff` writes the views into `build/handoff/` from release 1.1's final database and its SPEF, and `make handoff-check` checks each one and then gives
each check the bad inputs in `tests/cases/handoff_*`, which it must turn down. `make signoff` writes them from the ECO database into `build/handoff_eco1/`.
The views are built, not committed. Their contents are described in the integration notes (Hand-off views), and how each was checked, with the results of run r10,
in the release notes 1.1 (Hand-off views).

## Documents

- `doc/specification.rst`, the specification: the design, clocks, resets, modes, floorplan, targets, worst paths and known weaknesses
- `doc/interface.rst`, the interface manual: ports, registers and the behaviour at them, written to verify from
- `doc/test_protocol.rst`, the test protocol: the scan chains and the test procedure
- `doc/design_review.rst`, the design review: faults found in the plan and in later changes, their fixes and the tests that cover them
- `doc/integration.rst`, the integration notes: the chip top's side of the block
- `doc/release-1.2.rst`, `doc/release-1.1.rst`, `doc/release-1.0.rst`: the release notes 1.2, 1.1 and 1.0
- `runs/runs.rst`: the run table, with a record in `runs/` of each run that decided something
