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
edge, clocks, resets and test in the south gap. The flow's finish stage draws
it; this one is from the clean-checkout run of commit 89f7e19, whose layout
the release 1.0 run repeated byte for byte. Release 1.1 differs from it in
three short nets, which do not show at this size.

**Status: Release 1.1, SIGNOFF PASS under the release bars.** Release 1.1
is release 1.0 with one fault fixed by an ECO on the release 1.0 layout: a
core reset released while core_clk is stopped no longer leaves the time stamp
handshake in reset. Its figures are below, and release 1.0 keeps its own
section.

## Release 1.1

Release 1.1 is commit 3eb1b58, tagged v1.1. From a clean checkout of that
commit, `make signoff SIGNOFF_FLAGS=--release` rebuilt the release 1.0
database from RTL to GDS, ran the ECO on it, wrote the hand-off views of the
ECO database, and ended after 1 h 53 min on 8 threads with both
configurations signed off (runs/release_1_1.rst):

```
SIGNOFF PASS sextans_ssb: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS sextans_ssb_eco: 33 passed; not applicable: levels
make exit 0 after 6773 s
```

The project's own checks passed on both databases, and the views check
failed its bad case as it must. Nothing is on the pending list. In the ECO
configuration frozen, faults (the reverted fix fails the bench's core_reset
run), equiv (the ECO netlist against the patched RTL's synthesis), rebuilt
and record applied and passed. CI (`.ci/run`, in a clean clone with an empty
HOME) passed 9 of 9 steps at 3eb1b58 in 14 min 38 s, and again at 70bf230,
which adds only documents.

The fault and the fix are in doc/design_review.rst (row F1) and
runs/eco_core_reset.rst. The ECO changes no file that builds release 1.0:

- eco/core_reset_rtl.patch resets the synchronizer of the time side's link
  flag (u_timestamp.u_time_reset_sync) with the core domain's synchronized
  reset. eco/core_reset_bench.patch adds a phase with core_clk stopped to
  the testbench's core_reset run. `make eco-source` applies both to a copy
  of the RTL and benches in build/sextans_ssb_eco/source, which `make
  eco-synth` synthesizes as the equivalence reference.
- `make reset-rewire` runs flow/reset_rewire.tcl on the release 1.0
  database. It finds the two flops and the core reset tree by query, moves
  both reset pins from their tie cells to the nearest buffer of the tree with
  room within the fanout limit of 8 (24 um away, 6 loads before and 8
  after), and routes only the three nets that change. No cell was added,
  moved or resized, so the change is metal only.
- signoff/sextans_ssb_eco.toml includes the same locked limits, judges the
  patched copy and the ECO database, holds ports, pins, pin order, outline,
  placement, clock tree and base layers to the release 1.0 database, plants
  the reverted fix as a fault that the bench must catch, and sets the frozen
  figures as goals.

Frozen figures: cells added 0, removed 0, moved 0, resized 0, nets rerouted
3. The new reset pins have recovery slack of 3.823 / 5.726 / 6.805 ns and
removal slack of 3.986 / 2.305 / 1.354 ns at slow / typ / fast in func mode
(`make reset-pins-report`, on the development build of the same database). In shift mode test_mode holds the core reset high, so no recovery or
removal path reaches them.

Figures of release 1.1, from its release run: sign-off's figures for the
ECO database (signoff/sextans_ssb_eco.toml), and the project's own reports on
that database with sign-off's SPEF of each corner.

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
| Insertion delay | <= 2.7 ns | 2.469 ns (core_clk, slow, shift) | scripts/clock_report.tcl |
| Domains matched for shift mode | <= 0.2 ns | 0.187 ns (slow), 0.124 (typ), 0.087 (fast) | scripts/clock_report.tcl |
| Aspect ratio | <= 1.6 | die 1.228 | scripts/outline_report.tcl |
| Die area (goal) | <= 2,810,000 um2 | 1857.12 x 1512.00 um, 2,807,965 um2 | sign-off goals |
| Cells added, removed, moved, resized (goals) | 0 | 0, 0, 0, 0 | sign-off frozen |
| Nets rerouted (goal) | <= 3 | 3 | sign-off frozen |
| Static IR drop, VDD / VSS | <= 3% | 0.122% / 0.103% at 39.33 mW, fed over all TopMetal2 pins | sign-off ir |
| DRC, LVS | 0 | 0 violations in 590 rules (release bars; all 862 rules clean on the same database in the development run); LVS PASS | sign-off drc, lvs |
| Detect pass, `detect_cycles - 650000 / lanes` | <= 7,500 | 222,150 - 216,667 = 5,483 | sign-off bench, workload run |
| Lanes, sample drops | 3 to 6, 0 | 3, 0 | sign-off bench |
| Coverage, mutants | 90%, 26 of 30 and 14 of 20 | 98.4% lines, 98.0% branches; 29 of 30, 17 of 20 | sign-off coverage, mutants |
| Instances | about 33,000 (estimate) | 39,645 logic cells at synthesis, buffers and ties aside; 55,436 placed | sign-off size, final report |

The hand-off views of release 1.1 are written by `make views` from the ECO
database into build/views. Sizes from the release run:

| View | File in build/views | Size (bytes) | Change from release 1.0 |
| --- | --- | --- | --- |
| Layout | sextans_ssb.gds | 60,727,852 | three nets rerouted |
| Abstract with antenna figures | sextans_ssb.lef | 66,012 | none (committed in views/) |
| Timing models, func and shift, slow / typ / fast | sextans_ssb_MODE_CORNER.lib | 105,977 to 136,013 | none (committed in views/) |
| Scan-inserted netlist | sextans_ssb.v | 10,188,360 | two reset pins moved |
| Scan chains and test setup | sextans_ssb_scan.json | 389,579 | none |
| Parasitics, slow / typ / fast | sextans_ssb_CORNER.spef | 52,926,189 (typ 52,926,186) | three nets |
| Constraints, func / shift | sextans_ssb_func.sdc, sextans_ssb_shift.sdc | 142,139 / 57,510 | none |
| Hold and clock reports | reports/hold_MODE_CORNER.rpt, reports/clock_MODE_CORNER.rpt | 951 to 1,996 each | the same apart from the file paths that they name |

Integration changes: you can now release core_rst_n while core_clk is
stopped. ts_clk must run for at least 300 ns after core_rst_n falls
(doc/integration.rst, "Resets"). The committed LEF and six Liberty models
are unchanged from release 1.0, and sign-off's rebuilt check found the views
of the ECO database equal to them. GDS, netlist and SPEF differ in the three
rerouted nets and are written by `make views` into build/views, as for
release 1.0.

Open or weak in release 1.1:
- A core reset during which ts_clk is stopped, followed by a detect pass
  before ts_clk runs again, can take the stamp of the last request before the
  reset, which the integration notes now rule out by a condition on ts_clk.
  Probes of the time stamp unit bench outside the repository showed it, and
  also a stale stamp for a request four core_clk cycles after a 2 ns core
  reset with ts_clk running. At the ports that request cannot come so early,
  since a pass needs a complete reference load after a core reset
  (runs/eco_core_reset.rst).
- The testbench phase covers one stop length (1.5 us) and one restart phase,
  and does not check the stamp's time valid flag.
- Everything listed as open or weak for release 1.0 below, except the fixed
  fault.

## Release 1.0

Release 1.0 is commit ffed185, tagged v1.0, signed off by the release run in
runs/release_1_0.rst. The targets table and the lists of what is closed and
what is open below are from that run. `make views` wrote the hand-off views
of the release 1.0 database into build/views, and doc/integration.rst describes
them for chip integration. The LEF and the six Liberty models are also
committed in views/, and sign-off's rebuilt check compares them with the
rebuilt ones on every whole run. GDS, netlist and SPEF are not committed.

| View | File in build/views | Size (bytes) | Make target |
| --- | --- | --- | --- |
| Layout | sextans_ssb.gds | 60,727,678 | view-copies |
| Abstract with antenna figures | sextans_ssb.lef | 66,012 | view-abstract |
| Timing models, func, slow / typ / fast | sextans_ssb_func_CORNER.lib | 136,013 / 136,008 / 136,013 | view-lib-func-CORNER |
| Timing models, shift, slow / typ / fast | sextans_ssb_shift_CORNER.lib | 105,982 / 105,977 / 105,982 | view-lib-shift-CORNER |
| Scan-inserted netlist | sextans_ssb.v | 10,188,358 | view-copies |
| Scan chains and test setup | sextans_ssb_scan.json | 389,579 | view-scan |
| Parasitics, slow / typ / fast | sextans_ssb_CORNER.spef | 52,926,083 each (typ 3 bytes less) | view-copies |
| Constraints, func / shift | sextans_ssb_func.sdc, sextans_ssb_shift.sdc | 142,139 / 57,510 | view-sdc-func, view-sdc-shift |
| Hold reports with the hold-buffer share | reports/hold_MODE_CORNER.rpt | 943 to 983 each | view-report-hold-MODE-CORNER |
| Clock reports, insertion delay per domain | reports/clock_MODE_CORNER.rpt | 1,606 to 1,988 each | view-report-clock-MODE-CORNER |

CORNER is slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C in the file
names, and slow, typ or fast in the report names and make targets. MODE is
func or shift.

### Targets and results of release 1.0

Figures are from the release run (commit ffed185, RTL frozen at 9c14b62):
sign-off's figures and reports, and the project's own reports on the same
final database with sign-off's SPEF of each corner, unless a row says
otherwise. The layout equals that of the earlier clean-checkout run of
commit 89f7e19 (runs/signoff_clean.rst) byte for byte, so its figures are
the same.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Setup in func, slow / typ / fast, 5% OCV, 3% uncertainty | >= 0 | +0.168 / +3.438 / +5.153 ns | sign-off slack |
| Setup in shift, slow / typ / fast | >= 0 | +6.139 / +6.928 / +7.377 ns | sign-off slack |
| Hold in func, slow / typ / fast | >= 0 | +0.196 / +0.125 / +0.060 ns | sign-off slack |
| Hold in shift, slow / typ / fast | >= 0 | +0.196 / +0.125 / +0.060 ns | sign-off slack |
| Slew, capacitance, fanout (8, clocks too) | Liberty and SDC | no pin over, every mode and corner | sign-off electrical |
| Hold buffers and delay cells | < 8% of cell area | 1.10% (655 hold buffers, 6 other delay cells) | scripts/hold_report.tcl |
| Skew per domain, SRAM pins included | <= 0.6 ns | 0.463 ns (core_clk, slow); pkt 0.056, rx 0.223, ts 0.050 | scripts/clock_report.tcl |
| Skew core_clk/pkt_clk at crossing flops, divider offset 0 to 0.35 ns | <= 0.6 ns | 0.259 ns (slow) | scripts/clock_report.tcl |
| Insertion delay | <= 2.7 ns | 2.469 ns (core_clk, slow, shift); 1.092 ns at fast | scripts/clock_report.tcl |
| Domains matched for shift mode | <= 0.2 ns | 0.187 ns (slow), 0.124 (typ), 0.087 (fast) | scripts/clock_report.tcl |
| Aspect ratio | <= 1.6 | core 1.233 (1836.96 x 1489.32 um), die 1.228 | floorplan report, scripts/outline_report.tcl |
| Die area (goal) | <= 2,810,000 um2 | 1857.12 x 1512.00 um, 2,807,965 um2 | sign-off goals |
| Starting utilization | 56% | 55.90% at the floorplan, 60.97% routed | flow reports |
| Static IR drop, VDD / VSS | <= 3% | 0.122% / 0.103% at 39.33 mW, fed over all TopMetal2 pins | sign-off ir |
| DRC, LVS | 0 | 0 violations in 590 rules (the release skips the kit's extra rules, and density is not checked; all 862 rules were clean on the same geometry in the run of 89f7e19); LVS PASS | sign-off drc, lvs |
| Detect pass, `detect_cycles - 650000 / lanes` | <= 7,500 | 222,150 - 216,667 = 5,483 | sign-off bench, workload run |
| Lanes | 3 to 6 | 3 | sign-off bench |
| Sample drops in the workload | 0 | 0 | sign-off bench |
| Instances | about 33,000 (estimate) | 39,645 logic cells at synthesis, buffers and ties aside; 55,436 routed | sign-off size, final report |

The IR drop is fed over every TopMetal2 strap of the block, so it shows the
partition's own grid only. The chip's bumps and its share of the drop are not
modelled.

### What was closed and what was open in release 1.0

Closed, in the release run: every check of the sign-off that applies to
the block: lock, rebuilt (the committed LEF and six Liberty views equal the
rebuilt ones), design, bench (12 runs), coverage (98.4% of lines, 98.0% of
branches), mutants (29 of 30, 17 of 20 in control logic), gate-level
simulation on the synthesized and final netlists, size, equivalence of the
final and synthesized netlists, rtl, structure, crossings, placement,
macros, grid, routing, antenna, power, IR drop, DRC, LVS, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals
(die area among them) and record. The project's own clock tree and
hold-share reports at every corner in both modes, the scan flush through all
36 chains, the four-state reset check on both netlists, the outline report
and the views check pass. CI (`.ci/run`, which calls `make ci`, in a clean
clone with an empty HOME) passed 7 of 7 steps at ffed185 and again at
1c74fd2, whose later bench changes it covers.

Not applicable in that run: frozen (no frozen database is named), levels
(one level: no hardened block inside, so flat timing across a hierarchy does
not apply), faults (no project fault is listed).

A known fault of the frozen RTL, with a test that fails on it
(`make known-misses`), fixed in release 1.1:
- A core reset that is asserted and released while core_clk is stopped and
  ts_clk runs, for 1 us or more, leaves the time stamp handshake held in
  reset, and detect passes then hang until the next core reset released
  with core_clk running. The unit bench's case `+core_reset_clock_stopped`
  fails on it (119 passed, 4 failed: no stamp arrives), and the testbench's
  core_reset run with the release 1.1 phase fails on it too. The release 1.0
  integration notes required core_rst_n to be released only while core_clk
  runs.

Open or weak, though no sign-off check fails on them:
- DRC ran without the density rules (sign-off notes that density was not
  checked), and no metal or active fill for density has been added to the
  block.
- The loop filter measures frequency modulo the SSB rate, which the
  specification states (doc/integration.rst says how to resolve it). The
  requirements set no pull-in range.
- The instance count is above the plan's estimate of 33,000
  (runs/first_synthesis.rst).
- Four mutants survive: 29 of 30 and 17 of 20 are caught. None is shown by a
  port or a register read-back, for the reasons below, which come from
  reading the mutated lines and from running all 12 bench runs on each
  mutation applied by hand. The output was identical for 12, 102 and 108,
  and for 106 it differed only in a result that the interface leaves
  undefined. None is proved.
  - 12 (u_timestamp.u_acknowledge_sync.sync_meta never reset): the stage
    copies the acknowledgement on every core_clk edge, and the
    acknowledgement is 0 whenever the core side leaves its link reset with
    core_clk running. With core_clk stopped over a ts reset, the stamp is the
    same and arrives one core_clk cycle earlier, a latency that the
    interface leaves open.
  - 102 (u_rotator.rotated_valid never reset): the synchronized core reset
    lasts at least two core_clk edges, and the first of them loads the reset
    value. The one extra load of the SRAM write data reaches no array, since
    every write loads the data again in its own cycle.
  - 106 (u_correlator.lag_base bit 4 inverted on the hold path): it flips
    only in slots lost to the accumulator, and each such slot is followed by
    an accumulator write to the same beam, which sets the overlap flag. The
    interface gives such results no defined value. The only change seen was
    in the overlapped result of beam 3 in the busy run.
  - 108 (u_measure.read_lane bit 1 stuck at 0 while idle): the idle value
    reaches only the item value in cycles whose valid flag is clear, and the
    next group resets the lane before it reads.
- The time-stamp check takes the stamp of the second ts_clk edge after the
  request toggles, and the third only when the toggle lies within 9.5 ns of
  the first edge (doc/interface.rst). In release 1.0 it still took the third
  edge anywhere; the narrower check came after the release and passed the
  bench, coverage, mutants and gate-level simulation on both netlists
  (`signoff run --only lock,design,bench,coverage,mutants,gatesim`). All 24
  stamps of the RTL runs and all 96 of each netlist's runs came from the
  second edge, so only the time stamp unit bench, whose case "toggle on a
  ts_clk edge" puts the toggle on an edge, takes the third. The 9.5 ns rest
  on the request path's 8 ns constraint, not on its routed delay.
- Hold margin at the fast corner is 0.060 ns, near the ECO's 0.05 ns target.

The RTL was frozen at 9c14b62, once coverage passed. Later RTL changes need a
reason from a report, a review or a failing test.

## Layout of the repository

| Path | Contents |
| --- | --- |
| doc/ | specification (plan.rst), interface.rst, integration.rst, design_review.rst |
| rtl/ | SystemVerilog RTL, one module per file, top sextans_ssb |
| model/ | Python reference model and the generator of tests/cases |
| tb/ | self-checking top-level testbench |
| tests/ | generated cases, the time stamp unit bench, bad inputs of the project's checks |
| views/ | LEF abstract and Liberty timing models, as `make views` writes them (the same for releases 1.0 and 1.1) |
| eco/ | the release 1.1 ECO's RTL and bench patches, and the fault that reverts the fix |
| constraints/ | SDC by mode (func.sdc, shift.sdc) and the flow's SDC |
| flow/ | Tcl flow: settings, synthesis, floorplan, power grid, scan, placement, clock tree, routing, post-route ECO, finish, and the release 1.1 reset rewire |
| scripts/ | floorplan and scan check, scan flush, four-state check, clock and hold reports, CI steps |
| signoff/ | sign-off configurations of release 1.0 (sextans_ssb.toml) and of the release 1.1 ECO (sextans_ssb_eco.toml), and the specification's limits; a pending list when a check is known to fail |
| runs/ | table of runs and the records of runs that decided something |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, ImageMagick, Python
3 with NumPy, and the IHP SG13G2 kit under `$PDK_ROOT`. build/ holds every
result and is not committed.

## Commands

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model check, time stamp unit bench on the RTL and on the release 1.1 copy, `signoff run --only lock,design,bench,mutants,coverage` for both configurations, the flow through global placement with its checks, `signoff run --early`, the floorplan check on a bad layout, and the project's own checks on their bad cases, except the views check, whose bad case needs the final views |
| `make place` | synthesis, floorplan, global placement and placement repair |
| `make flow` | the release 1.0 flow to GDS: after detailed routing, extraction as sign-off takes it and two ECO rounds (`make eco`) |
| `make reset-rewire` | the release 1.1 ECO on the release 1.0 database, after `make eco-source` (patched copy) and `make eco-synth` (its synthesis) |
| `make signoff` | the release 1.0 flow to GDS, the release 1.1 ECO, the hand-off views, the whole sign-off of both configurations, the project's own checks on both databases and the views check's bad case (about 2 to 3 h on 8 threads, depending on the machine: 1 h 53 min for release 1.1 here, and 2 h 51 min for release 1.0 alone on a slower machine; outside CI); `SIGNOFF_FLAGS=--release` applies the release bars, `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make views` | the hand-off views of the release 1.1 database in build/views (doc/integration.rst); `make views-update` copies the LEF and Liberty files into views/ |
| `make check-views` | pins of the LEF, the Liberty models and the netlist against each other, and each model's clock-to-output against its corner timed alone; `make check-views-bad` must see it fail on a dropped pin and a model written with two corners loaded |
| `make reset-pins-report` | recovery and removal on the moved reset pins, each mode and corner |
| `make known-misses` | the unit test that fails on the frozen release 1.0 RTL, then the same test on the release 1.1 copy, which passes; it fails with the 1.0 result |
| `python3 model/generate_cases.py` | regenerates tests/cases (`--check` compares) |
