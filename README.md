# Sextans-SSB

Sextans-SSB is the NR SSB scanner partition of a drive-test receiver ASIC, in
IHP SG13G2 at 115.2 MHz. It scans one FR1 carrier with 30 kHz SSB spacing on
eight beams: it removes each beam's residual frequency, accumulates each
beam's PSS and SSS symbols coherently over SSB periods in eight SRAM buffers,
and runs a detect pass that finds each beam's PSS timing, PCI, SS-RSRP,
SS-SINR and frequency offset. Configuration and results travel as packets on
two 32-bit valid/ready ports. The block has five clocks (core_clk, pkt_clk,
rx_clk, ts_clk, scan_clk), two modes (func, shift) and nine SRAMs.

![Routed layout](doc/layout.png)

The picture is the routed design: eight beam SRAMs in two rows, the reference
SRAM in the middle, samples and time on the west edge, packets on the east
edge, clocks, resets and test in the south gap. It is from the clean-checkout
run of commit 89f7e19, whose layout the release 1.0 run repeated byte for
byte. Releases 1.1 and 1.2 differ from it in ten inverters and 25 nets,
which do not show at this size.

## Status

Release 1.2 at commit abfaa32 is the signed-off design. Main carries release
2.0, a power-reduced revision of release 1.2 with the same function, ports,
clocks, modes and targets, built anew from RTL. Its RTL, model and testbench
are release 1.2's, with the release 1.1 and 1.2 changes merged in, and it has
not been laid out yet. `make release-1-2` rebuilds and signs off release 1.2
from its commit in a worktree under build/.

## Release 1.2

**Release 1.2, SIGNOFF PASS under the release bars.** It is release 1.1 with
two reset values changed by a functional ECO on the release 1.1 layout: the
SSS shift adjustment resets to +10 and the loop gain to 3, so that a detect
pass from reset with only the reference loaded gives the results of a
configured block (runs/eco_reset_values.rst gives the model figures behind
both values).

The figures are from commit abfaa32, built from a clean checkout
by `make signoff SIGNOFF_FLAGS=--release` (runs/release_1_2.rst):

```
SIGNOFF PASS sextans_ssb: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS sextans_ssb_eco: 32 passed; not applicable: rebuilt, levels
SIGNOFF PASS sextans_ssb_eco_1_2: 33 passed; not applicable: levels
make exit 0 after 6821 s
```

Sign-off gives the figures of the release 1.2 database
(signoff/sextans_ssb_eco_1_2.toml at that commit). The project's own reports give the rest,
on that database with sign-off's SPEF of each corner.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Setup in func, slow / typ / fast, 5% OCV, 3% uncertainty | >= 0 | +0.168 / +3.438 / +5.153 ns | sign-off slack |
| Setup in shift, slow / typ / fast | >= 0 | +6.139 / +6.928 / +7.377 ns | sign-off slack |
| Hold in func, slow / typ / fast | >= 0 | +0.196 / +0.125 / +0.060 ns | sign-off slack |
| Hold in shift, slow / typ / fast | >= 0 | +0.196 / +0.125 / +0.060 ns | sign-off slack |
| Recovery and removal, func, slow / typ / fast | >= 0 | +1.659 / +4.427 / +5.980 and +0.836 / +0.488 / +0.302 ns | sign-off slack |
| Slew, capacitance, fanout (8, clocks too) | Liberty and SDC | no pin over, every mode and corner | sign-off electrical |
| Hold buffers and delay cells | < 8% of cell area | 1.10% (655 hold buffers, 6 other delay cells) | scripts/hold_report.tcl |
| Skew per domain, SRAM pins included | <= 0.6 ns | 0.463 ns (core_clk, slow); pkt 0.056, rx 0.223, ts 0.050 | scripts/clock_report.tcl |
| Skew at the core_clk and pkt_clk crossing flops | <= 0.6 ns | 0.259 ns (slow) | scripts/clock_report.tcl |
| Insertion delay | <= 2.7 ns | 2.469 ns (core_clk, slow, shift) | scripts/clock_report.tcl |
| Domains matched for shift mode | <= 0.2 ns | 0.187 ns (slow), 0.124 (typ), 0.087 (fast) | scripts/clock_report.tcl |
| Aspect ratio | <= 1.6 | die 1.228 | scripts/outline_report.tcl |
| Die area (goal) | <= 2,810,000 um2 | 1857.12 x 1512.00 um, 2,807,965 um2 | sign-off goals |
| Cells added, removed, moved, resized (goals) | 10, 0, 0, 0 | 10, 0, 0, 0 | sign-off frozen |
| Nets rerouted (goal) | <= 22 | 22 | sign-off frozen |
| Reset values, SSS shift adjustment and accumulator control | 0x0000000a, 0x00030103 | read after every reset on the resynthesis and the ECO netlist | scripts/x_check.py |
| Static IR drop, VDD / VSS | <= 3% | 0.122% / 0.103% at 39.33 mW, fed over all TopMetal2 pins | sign-off ir |
| DRC, LVS | 0 | 0 violations in 590 rules (release bars; all 862 rules clean on the same database in the development run); LVS PASS | sign-off drc, lvs |
| Detect pass, `detect_cycles - 650000 / lanes` | <= 7,500 | 222,150 - 216,667 = 5,483 | sign-off bench, workload run |
| Lanes, sample drops | 3 to 6, 0 | 3, 0 | sign-off bench |
| Coverage, mutants | 90%, 26 of 30 and 14 of 20 | 98.4% lines, 98.0% branches; 29 of 30, 17 of 20 | sign-off coverage, mutants |
| Instances | about 33,000 (estimate) | 39,640 logic cells at synthesis, buffers and ties aside; 55,446 placed | sign-off size, final report |

runs/release_1_2.rst holds the run's stage times and checks, and
runs/release_1_1.rst and runs/release_1_0.rst those of the earlier releases.
The [integration notes](doc/integration.rst) describe the hand-off views,
which are identical to those of releases 1.0 and 1.1, and what the chip must
provide.

## Open

No miss is listed in signoff/pending. These are open or weak, though no
sign-off check fails on them:

- Two time stamp cases outside the integration conditions fail on releases
  1.1 and 1.2 (`make known-misses`): a request four core_clk cycles after a
  2 ns core reset, and a request after a core reset through which ts_clk
  was stopped, both get the stamp of the request before the reset. The
  integration notes rule both out (ts_clk must run for 300 ns after
  core_rst_n falls, and a pass needs a full reference load after a core
  reset). On the first case release 1.0 gives a fresh stamp 5 ticks later
  than the stamp rule, a window that the specification does not cover.
- The release 1.2 reset values suit the full-scale 5-bit reference and the
  reset period of 20 ms. Their figures come from the reference model
  (scripts/reset_value_figures.py); the RTL was simulated at the workload's
  period only.
- The testbench's core_reset phase with core_clk stopped covers one stop
  length (1.5 us) and one restart phase, and does not check the stamp's time
  valid flag.
- Four mutants survive (29 of 30 and 17 of 20 are caught). None is shown at a
  port or a register read-back, and none is proved (runs/release_1_0.rst).
- The time-stamp check's 9.5 ns window for the third ts_clk edge rests on the
  request path's 8 ns constraint, not on its routed delay.
- DRC ran without the density rules, and the block has no metal or active
  fill.
- The loop filter measures frequency modulo the SSB rate, so the receiver
  must resolve the multiple. The requirements set no pull-in range.
- The instance count is above the plan's estimate of 33,000.
- Hold margin at the fast corner is 0.060 ns, near the 0.05 ns target of the
  post-route ECO's hold repair.
- The IR drop shows the partition's own grid only, since it is fed over every
  TopMetal2 strap. The chip's bumps are not modelled.

## Tools

`signoff` is the project's sign-off command. The flow also needs OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, ImageMagick,
Python 3 with NumPy, and the IHP SG13G2 kit under `$PDK_ROOT`. build/ holds
every result and is not committed.

## Commands

CI runs `.ci/run`, which calls `make ci`, in a clean clone with an empty HOME.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model check, time stamp unit bench, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, the register check's bad case, the listed misses, `signoff run --early`, the floorplan check on a bad layout, and the project's own checks on their bad cases, except the views check, whose bad case needs the final views |
| `make place` | synthesis, floorplan, global placement and placement repair |
| `make flow` | the flow to GDS: after detailed routing, extraction as sign-off takes it and two ECO rounds (`make eco`) |
| `make signoff` | the flow to GDS, the hand-off views, the whole sign-off, the project's own checks and the bad cases of the views and register checks (hours, outside CI); `SIGNOFF_FLAGS=--release` applies the release bars, `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make release-1-2` | release 1.2 from commit abfaa32 in a worktree under build/, and its own `make signoff --release` (about 2 h on 8 threads) |
| `make views` | the hand-off views of the final database in build/views (doc/integration.rst); `make views-update` copies the LEF and Liberty files into views/ |
| `make check-views` | pins of the LEF, the Liberty models and the netlist against each other, and each model's clock-to-output against its corner timed alone; `make check-views-bad` must see it fail on a dropped pin and a model written with two corners loaded |
| `make known-misses` | the listed misses of the time stamp unit bench: the two cases outside the integration conditions must fail, and the release 1.1 fix must pass its case |
| `python3 scripts/reset_value_figures.py` | the model figures behind the release 1.2 reset values (11 minutes) |
| `python3 model/generate_cases.py` | regenerates tests/cases (`--check` compares) |

## Releases

A clone holds no tags, so releases are named by commit.

| Release | Commit | Change | Record |
| --- | --- | --- | --- |
| 1.0 | ffed185 | first release, RTL frozen at 9c14b62, flow from RTL to GDS and hand-off views | runs/release_1_0.rst |
| 1.1 | 3eb1b58 | core reset clears the time reset synchronizer, metal-only ECO | runs/release_1_1.rst, runs/eco_core_reset.rst |
| 1.2 | abfaa32 | SSS shift adjustment resets to +10 and loop gain to 3, functional ECO with ten inverters on filler sites | runs/release_1_2.rst, runs/eco_reset_values.rst |

Later RTL changes need a reason from a report, a review or a failing test.
runs/runs.rst lists every run of the flow.
