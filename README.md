# Sextans-SSB

Sextans-SSB is the NR SSB scanner partition of a drive-test receiver ASIC, in
IHP SG13G2 at two speed grades: core_clk at 115.2 MHz and at 122.88 MHz. It
scans one FR1 carrier with 30 kHz SSB spacing on eight beams: it removes each
beam's residual frequency, accumulates each beam's PSS and SSS symbols
coherently over SSB periods in eight SRAM buffers, and runs a detect pass
that finds each beam's PSS timing, PCI, SS-RSRP, SS-SINR and frequency
offset. Configuration and results travel as packets on two 32-bit
valid/ready ports. The block has five clocks (core_clk, pkt_clk, rx_clk,
ts_clk, scan_clk), two modes (func, shift) and nine SRAMs.

![Routed layout](doc/layout.png)

The picture is the routed release 3.3 design: eight beam SRAMs in two rows,
the reference SRAM in the middle, samples and time on the west edge, packets
on the east edge, clocks, resets and test in the south gap. It is from the
build of commit 72d5a94.

## Status

Release 3.3 is release 3.2 with the sample FIFO's read-side reset mended and
the clock trees built again, laid out from RTL. Any number of rx resets
through which core_clk is stopped now leave the block as one rx reset with
the clocks running does; in release 3.2 an even number left the FIFO's read
side with its old pointer, and stale words were taken as samples. Its design
is commit 72d5a94 (RTL of 498c776, flow files of 3a04a81 and the views of
its build). In a build folder that started empty and built every stage from
those files, `make signoff SIGNOFF_FLAGS=--release` gave
(runs/release_3_3.rst):

```
SIGNOFF PASS sextans_ssb: 31 passed; not applicable: frozen, levels, faults
SIGNOFF PASS sextans_ssb_122m88: 31 passed; not applicable: frozen, levels, faults
own checks failed: clock-report
```

Every check that the command makes passes, and the record check passed
against runs/signoff.csv, which was not renewed. The project's own checks
pass but the clock report, which finds two of the plan's budgets missed
inside the requirements' limits (see Open); both stand in signoff/pending.
The committed views equal those that the release build wrote. Release 3.2
is commit 42c9f79 and release 3.1 commit cdcd641. Release 3.0 at 615c695
stays buildable with `make release-3-0`, release 2.0 at b15261d with `make
release-2-0` and release 1.2 with `make release-1-2` (none run here). CI
(`.ci/run`, empty HOME) passed 15 of 15 steps on a clean clone of 3e4b21d
in 20 minutes, and on one of 72d5a94 before it; 3e4b21d differs from this
commit only in the README and the release record.

## Release 3.3

In release 3.2 the read side of the sample FIFO learned of a write-side
reset that a stopped core_clk had missed from a one-bit epoch that turned
at each reset, so two resets cancelled. In release 3.3 the write side raises
a reset request with its own reset and lowers it only when its synchronizer
of the read side shows the read side in reset; until then it takes the read
pointer as 0 for its full flag. The same revision changes four of the
plan's clock tree steps: a gate is raised past full clock nets, an SRAM
clock pin hangs only from a leaf buffer under a clock buffer, the placement
is legalized and estimated again before each leaf step, and pkt_clk is
matched 0.14 ns later. Ports, registers, outline, speed grades and cycle
counts are release 3.2's.

Two tests were added to the reset bench, each run at LANES 3 and 6 and at
both grades:

| Test | Release 3.2 RTL | Release 3.3 RTL | Synthesized and final netlists (LANES 3, both grades) |
| --- | --- | --- | --- |
| rx_reset_twice_core_clock_stopped | FAIL, 45 passed, 2 failed: after 2 and 4 resets rotator 0x12 reads 0x01000130, expected 0x0100012D | PASS, 47 passed | PASS, 47 passed |
| rx_reset_twice_core_clock_stopped_detect | FAIL, 37 passed, 2 failed: beam 0 reported with buffer valid 1 | PASS, 39 passed | PASS, 39 passed |

The other seven runs of the bench, rx_reset_core_clock_stopped among them,
pass on the RTL and both netlists. Figures are from the release run of
72d5a94 (sign-off's parasitics, slow corner unless named; clock figures
from the project's clock report on sign-off's parasitics).

| Target | Limit | 3.3 at 115.2 MHz | 3.3 at 122.88 MHz | 3.2 at 115.2 / 122.88 MHz | Source |
| --- | --- | --- | --- | --- | --- |
| Setup in func, slow / typ / fast | >= 0 | +0.688 / +3.806 / +5.418 ns | +0.162 / +3.280 / +4.896 ns | +0.726 / +3.718 / +5.362; +0.200 / +3.192 / +4.836 ns | sign-off slack |
| Setup in shift (output setup), slow / typ / fast | >= 0 | +6.090 / +6.903 / +7.363 ns | the same | +6.475 / +7.115 / +7.477 ns | sign-off slack |
| Hold in func, slow / typ / fast | >= 0 | +0.219 / +0.126 / +0.052 ns | the same | +0.241 / +0.132 / +0.057 ns | sign-off slack |
| Hold in shift, fast | >= 0 | +0.055 ns | the same | +0.057 ns | sign-off slack |
| core_clk insertion, latest sink, func / shift | <= 2.7 ns | 2.600 / 2.619 ns | the same | 2.592 / 2.605 ns | make clock-report |
| core_clk skew, all sinks | <= 0.6 ns | 0.512 ns | the same | 0.453 ns | make clock-report |
| Shift-mode domain means, spread | <= 0.2 ns (plan) | 0.099 ns | the same | 0.223 ns | make clock-report |
| Crossing flops, core_clk to pkt_clk / back | <= 0.6 ns | 0.343 / 0.457 ns | the same | 0.309 / 0.330 ns | make clock-report |
| Port register skew, pkt_clk | <= 0.521 / 0.5 ns | 0.058 ns | 0.058 ns | not recorded | sign-off clocks |
| Power on the workload, typical corner | <= 31.46 mW (goal at 115.2 MHz) | 15.94 mW | 16.66 mW | 15.77 / 16.48 mW | sign-off power |
| Slew, capacitance, fanout | Liberty and SDC | no pin over | no pin over | no pin over | sign-off electrical |
| Die area (goal) | <= 2,810,000 um2 | 1857.12 x 1512.00 um, 2,807,965 um2 | the same | the same | sign-off goals |
| Static IR drop, worst rail | <= 3% | 0.139% | 0.146% | 0.117% / 0.124% | sign-off ir |
| DRC, LVS | 0 | 0, LVS PASS | the same | the same | sign-off drc, lvs |
| Detect pass, `detect_cycles - 650000 / lanes` | <= 7,500 | 5,483 (222,150 cycles) | 5,483 | 5,483 | sign-off bench |
| Coverage, mutants | 90%, 26 of 30 and 14 of 20 | 98.4% lines, 97.6% branches; 27 of 30, 18 of 20 | the same RTL | the same | sign-off coverage, mutants |
| Instances | about 33,000 (estimate) | 39,350 logic cells at synthesis, buffers and ties aside; 56,546 placed; cell area 985,742 um2 | the same | 39,498; 56,742; 987,387 um2 | sign-off size, final report |

The project's own checks on the same build: the reset bench passes all 18
runs on the synthesized and on the final netlist, the scan flush, the
four-state reset check on both netlists, the outline, the hold report
(hold-buffer share 1.48%) and the views check pass, and the bad cases of
the views and register checks fail as they must. The clock report passes
every requirements limit and misses two plan budgets (see Open).

## Release 3.2

Release 3.1's core_clk tree had been balanced on a placement estimate that
took clock wires at the Metal4 and Metal5 layer values. On its routed
layout each gate's branch arrived 0.17 to 0.54 ns later than that estimate
(0.28 ns on the mean): the extracted clock nets carry about 49 ohm of via
stack at each pin and twice the estimated capacitance on Metal5. Branches
whose delay lay in wires grew most, and the ungated register tree spread
0.31 ns on its own. Release 3.2's flow estimates clock wires at 1.8 ohm/um
and 0.151 fF/um (scaled per corner), which put the routed mean of each
branch at the estimate's with a standard deviation of 0.07 ns; it balances
the leaves of each branch and of the ungated tree before it matches the
branches, and hangs gates whose flops end after 2.25 ns higher in the tree.
Function, ports, registers, outline and speed grades are release 3.1's.
Figures are from the release run of 42c9f79 (sign-off's parasitics, slow
corner unless named).

| Target | Limit | 3.2 at 115.2 MHz | 3.2 at 122.88 MHz | 3.1 at 115.2 / 122.88 MHz | Source |
| --- | --- | --- | --- | --- | --- |
| Setup in func, slow / typ / fast | >= 0 | +0.726 / +3.718 / +5.362 ns | +0.200 / +3.192 / +4.836 ns | +0.678 / +3.795 / +5.459; +0.152 / +3.269 / +4.933 ns | sign-off slack |
| Setup in shift, slow / typ / fast | >= 0 | +6.475 / +7.115 / +7.477 ns | the same | +6.369 / +7.058 / +7.447 ns | sign-off slack |
| Hold in func and shift, slow / typ / fast | >= 0 | +0.241 / +0.132 / +0.057 ns | the same | +0.232 / +0.139 / +0.057 ns | sign-off slack |
| core_clk insertion, latest sink, func / shift | <= 2.7 ns | 2.592 / 2.605 ns | the same | 2.719 / 2.736 ns | make clock-report |
| core_clk skew, all sinks | <= 0.6 ns | 0.453 ns | the same | 0.600 ns | make clock-report |
| Clock skew, sign-off's figure | <= 0.6 ns | 0.488 ns | the same | 0.600 ns | sign-off clocks |
| Power on the workload, typical corner | <= 31.46 mW (goal at 115.2 MHz) | 15.77 mW | 16.48 mW | 15.74 / 16.45 mW | sign-off power |
| Slew, capacitance, fanout | Liberty and SDC | no pin over | no pin over | no pin over | sign-off electrical |
| Die area (goal) | <= 2,810,000 um2 | 1857.12 x 1512.00 um, 2,807,965 um2 | the same | the same | sign-off goals |
| Static IR drop, worst rail | <= 3% | 0.117% | 0.124% | 0.122% / 0.130% | sign-off ir |
| DRC, LVS | 0 | 0, LVS PASS | the same | the same | sign-off drc, lvs |
| Detect pass, `detect_cycles - 650000 / lanes` | <= 7,500 | 5,483 (222,150 cycles) | 5,483 | 5,483 | sign-off bench |
| Coverage, mutants | 90%, 26 of 30 and 14 of 20 | 98.4% lines, 97.6% branches; 27 of 30, 18 of 20 | the same RTL | the same | sign-off coverage, mutants |
| Instances | about 33,000 (estimate) | 39,498 logic cells at synthesis, buffers and ties aside; 56,742 placed; cell area 987,387 um2 | the same | 39,498; 56,687; 987,456 um2 | sign-off size, final report |

The project's own checks on the same build: the reset bench passes all 14
runs on the synthesized and on the final netlist, the scan flush, the
four-state reset check, the outline, the hold report (hold-buffer share
1.49%) and the views check pass. The views check now loads each model's
output with the pin's own capacitance as well as the external load, as a
timer does; without it, the 2% misses of releases 2.0 to 3.1 came from the
check, not from the models. The clock report passes every requirements
limit and misses two plan budgets (see Open). At the slow corner the
core_clk and pkt_clk crossing flops differ by 0.309 and 0.330 ns (limit
0.6).

## Release 3.1

Release 3.1 mends five faults of release 3.0 that a top-level simulation
showed, each with a test in the reset bench (tests/resets) that fails on the
release 3.0 RTL and passes on 3.1's RTL, synthesized netlist and final
netlist, at LANES 3 and 6 and at both grades:

| Test | Release 3.0 | Mend in 3.1 |
| --- | --- | --- |
| core_reset_clock_stopped | sample intake stops for good after a core reset through which core_clk is stopped | the FIFO read side waits for a restarted flag that the core reset clears on both sides |
| pkt_reset_clock_stopped, pkt_reset_clock_stopped_detect | after a pkt reset with pkt_clk stopped, a request runs twice and words leave without a header or while valid is low | the link's core end leaves reset only after a pkt_clk edge has reset the pkt end; words move only while the port is out of reset |
| detect_mask_zero | a pass that follows a mask 0 pass at once takes that pass's stamp | a pass end waits for its stamp, and a request that meets one in flight is issued again |
| core_reset_drop | the sample offered at the fall of core_rst_n is neither taken nor counted | the reset state is sampled with the sample and carried with it; one flop takes the drop decision |
| rx_reset_core_clock_stopped | 8 stale FIFO words are read after an rx reset through which core_clk is stopped | the read side reset again on a new write-side epoch (in 3.3 on a level request, see Release 3.3) |

core_reset_release_edge checks the first sample after a core reset (the
fifth rx_clk edge, as in 3.0). The sign-off bench is unchanged. The die
keeps release 3.0's outline at a starting utilization of 56.1% (56% would
have taken a 395th row and broken the area goal). Figures are from the
release run of cdcd641 (sign-off's parasitics, slow corner unless named).

| Target | Limit | 3.1 at 115.2 MHz | 3.1 at 122.88 MHz | 3.0 at 115.2 / 122.88 MHz | Source |
| --- | --- | --- | --- | --- | --- |
| Setup in func, slow / typ / fast | >= 0 | +0.678 / +3.795 / +5.459 ns | +0.152 / +3.269 / +4.933 ns | +0.689 / +3.746 / +5.425; +0.163 / +3.220 / +4.899 ns | sign-off slack |
| Setup in shift, slow / typ / fast | >= 0 | +6.369 / +7.058 / +7.447 ns | the same | +7.025 / +7.420 / +7.641 ns | sign-off slack |
| Hold in func, slow / typ / fast | >= 0 | +0.232 / +0.139 / +0.057 ns | the same | +0.215 / +0.130 / +0.056 ns | sign-off slack |
| Hold in shift, slow / typ / fast | >= 0 | +0.232 / +0.139 / +0.057 ns | the same | +0.215 / +0.129 / +0.050 ns | sign-off slack |
| Power on the workload, typical corner | <= 31.46 mW (goal at 115.2 MHz) | 15.74 mW | 16.45 mW | 15.43 / 16.12 mW | sign-off power |
| Slew, capacitance, fanout | Liberty and SDC | no pin over | no pin over | no pin over | sign-off electrical |
| Clock skew, sign-off's figure | <= 0.6 ns | 0.600 ns | the same | within the limit | sign-off clocks |
| Die area (goal) | <= 2,810,000 um2 | 1857.12 x 1512.00 um, 2,807,965 um2 | the same | the same | sign-off goals |
| Static IR drop, worst rail | <= 3% | 0.122% | 0.130% | 0.139% / 0.147% | sign-off ir |
| DRC, LVS | 0 | 0, LVS PASS | the same | the same | sign-off drc, lvs |
| Detect pass, `detect_cycles - 650000 / lanes` | <= 7,500 | 5,483 (222,150 cycles) | 5,483 | 5,483 | sign-off bench |
| Coverage, mutants | 90%, 26 of 30 and 14 of 20 | 98.4% lines, 97.6% branches; 27 of 30, 18 of 20 | the same RTL | 98.4%, 97.7%; 27 of 30, 18 of 20 | sign-off coverage, mutants |
| Instances | about 33,000 (estimate) | 39,498 logic cells at synthesis, buffers and ties aside; 56,687 placed; cell area 987,456 um2 | the same | 39,209; 56,068; 979,457 um2 | sign-off size, final report |

The project's own checks on the same build: the reset bench passes all 14
runs on the synthesized and on the final netlist, the scan flush, the
four-state reset check, the outline and the hold report (hold-buffer share
1.62%) pass, and the clock report and the views check fail (see Open). At
the slow corner the core_clk and pkt_clk crossing flops differ by 0.389 and
0.372 ns (limit 0.6), and the domains' mean insertion delays lie within
0.117 ns (limit 0.2).

Power rises 2% at both grades against 3.0 (clock tree 7.05 and 7.44 mW,
registers 5.59 and 5.82 mW): the mends add about 40 flops, and this
layout's clock tree and repairs differ from 3.0's. Shift-mode setup is
0.66 ns lower than in 3.0 at the slow corner, far from its limit.

## Release 3.0

Release 2.0's final database, timed at 122.88 MHz on its own sign-off
parasitics, missed setup by 0.440 ns at 228 endpoints, all at the slow
corner (runs/speed_grade_timing.rst). Release 3.0 fetches the accumulator's
sum one cycle ahead of its add, loads the lanes' totals with the bias on the
cycle before a group's first add, strips the strings of rebuffer cells that
setup repair leaves at global routing, and closes the flow against 8.138 ns
from synthesis on. The cycle counts, ports and registers are release 2.0's.
The figures are from the release run of 615c695, equal to those of the
development build whose views are committed at 515562a (sign-off's
parasitics, slow corner unless named).

| Target | Limit | 3.0 at 115.2 MHz | 3.0 at 122.88 MHz | Release 2.0 (115.2 MHz) | Source |
| --- | --- | --- | --- | --- | --- |
| Setup in func, slow / typ / fast | >= 0 | +0.689 / +3.746 / +5.425 ns | +0.163 / +3.220 / +4.899 ns | +0.086 / +3.325 / +5.112 ns | sign-off slack |
| Setup in shift, slow / typ / fast | >= 0 | +7.025 / +7.420 / +7.641 ns | the same | +7.043 / +7.431 / +7.648 ns | sign-off slack |
| Hold in func, slow / typ / fast | >= 0 | +0.215 / +0.130 / +0.056 ns | the same | +0.185 / +0.104 / +0.054 ns | sign-off slack |
| Hold in shift, slow / typ / fast | >= 0 | +0.215 / +0.129 / +0.050 ns | the same | +0.185 / +0.104 / +0.046 ns | sign-off slack |
| Power on the workload, typical corner | <= 31.46 mW (goal at 115.2 MHz) | 15.43 mW | 16.12 mW | 15.45 mW | sign-off power |
| Slew, capacitance, fanout | Liberty and SDC | no pin over | no pin over | no pin over | sign-off electrical |
| Hold buffers and delay cells | < 8% of cell area | 1.49% | the same | 1.30% | scripts/hold_report.tcl |
| Skew per domain, SRAM pins included | <= 0.6 ns (plan budget 0.5) | 0.503 ns (core_clk) | the same | 0.579 ns | scripts/clock_report.tcl |
| Skew at the core/pkt crossing flops | <= 0.6 ns | 0.431 / 0.420 ns | the same | 0.422 / 0.462 ns | scripts/clock_report.tcl |
| Insertion delay | <= 2.7 ns (plan budget 2.6) | 2.653 ns (rx_clk, shift); core_clk 2.568 | the same | 2.674 ns | scripts/clock_report.tcl |
| Domains matched for shift mode | <= 0.2 ns | 0.126 ns | the same | 0.109 ns | scripts/clock_report.tcl |
| Die area (goal) | <= 2,810,000 um2 | 1857.12 x 1512.00 um, 2,807,965 um2 | the same | 2,786,906 um2 | sign-off goals |
| Static IR drop, VDD / VSS | <= 3% | 0.087% / 0.139% | 0.092% / 0.147% | 0.069% / 0.147% | sign-off ir |
| DRC, LVS | 0 | 0 in 862 rules (590 under the release bars), LVS PASS | the same | the same | sign-off drc, lvs |
| Detect pass, `detect_cycles - 650000 / lanes` | <= 7,500 | 5,483 (222,150 cycles) | 5,483 | 5,483 | sign-off bench |
| Coverage, mutants | 90%, 26 of 30 and 14 of 20 | 98.4% lines, 97.7% branches; 27 of 30, 18 of 20 | the same RTL | 98.4%, 97.7%; 28 of 30, 18 of 20 | sign-off coverage, mutants |
| Instances | about 33,000 (estimate) | 39,209 logic cells at synthesis, buffers and ties aside; 56,068 placed | the same | 38,080; 54,647 | sign-off size, final report |

Power rises 4.5% at 122.88 MHz, mostly in the clock tree (6.86 to 7.24 mW)
and the registers (5.53 to 5.75 mW): the same workload runs the same cycles
in 6.3% less time. At 115.2 MHz the 3.0 database draws what release 2.0 did.
Sign-off's power check weighs each SRAM's clock energy by the product of its
pin probabilities, which squares the read probability, so it puts the nine
SRAMs at 0.25 mW where the RTL run's cycle counts give about 2.2 mW.

## Release 2.0

From a clean checkout of commit b15261d, `make signoff SIGNOFF_FLAGS=--release`
gave (runs/release_2_0.rst):

```
SIGNOFF PASS sextans_ssb: 31 passed; not applicable: frozen, levels, faults
check_views failed the dropped pin and the fast model timed with the slow corner loaded, as it must
x_check failed both reset values of release 1.1, as it must
make exit 0 after 5324 s
```

Release 2.0 puts 2,624 more core_clk registers and 66 pkt_clk registers
behind 76 new clock gates, drives the SRAM read enable only on reads,
builds the clock tree through the gates and rebalances it after the tree
builder, downsizes cells with slack, and mends every slew and capacitance
pin within 2% of its limit in three post-route ECO rounds
(runs/power_breakdown.rst gives the release 1.2 breakdown that chose these
changes, runs/release_2_0.rst the runs).

| Target | Limit | Release 2.0 | Release 1.2 | Source |
| --- | --- | --- | --- | --- |
| Power on the workload, typical corner (goal) | <= 31.46 mW | 15.45 mW (clock 6.84, sequential 5.56, combinational 2.80, SRAMs 0.25) | 39.33 mW | sign-off power |
| Setup in func, slow / typ / fast | >= 0 | +0.086 / +3.325 / +5.112 ns | +0.168 / +3.438 / +5.153 ns | sign-off slack |
| Setup in shift, slow / typ / fast | >= 0 | +7.043 / +7.431 / +7.648 ns | +6.139 / +6.928 / +7.377 ns | sign-off slack |
| Hold in func, slow / typ / fast | >= 0 | +0.185 / +0.104 / +0.054 ns | +0.196 / +0.125 / +0.060 ns | sign-off slack |
| Hold in shift, slow / typ / fast | >= 0 | +0.185 / +0.104 / +0.046 ns | +0.196 / +0.125 / +0.060 ns | sign-off slack |
| Slew, capacitance, fanout | Liberty and SDC | no pin over, every mode and corner | the same | sign-off electrical |
| Hold buffers and delay cells | < 8% of cell area | 1.30% | 1.10% | scripts/hold_report.tcl |
| Skew per domain, SRAM pins included, slow | <= 0.6 ns | 0.579 ns (core_clk) | 0.463 ns | scripts/clock_report.tcl |
| Skew at the core_clk and pkt_clk crossing flops | <= 0.6 ns | 0.462 ns (slow) | 0.259 ns | scripts/clock_report.tcl |
| Insertion delay | <= 2.7 ns | 2.674 ns (core_clk, slow, shift); 1.714 typical, 1.173 fast | 2.469 ns | scripts/clock_report.tcl |
| Domains matched for shift mode | <= 0.2 ns | 0.109 ns (slow) | 0.187 ns | scripts/clock_report.tcl |
| Aspect ratio | <= 1.6 | die 1.238 | 1.228 | scripts/outline_report.tcl |
| Die area (goal) | <= 2,810,000 um2 | 1857.12 x 1500.66 um, 2,786,906 um2 | 2,807,965 um2 | sign-off goals |
| Static IR drop, VDD / VSS | <= 3% | 0.069% / 0.147% | 0.122% / 0.103% | sign-off ir |
| DRC, LVS | 0 | 0 violations in 862 rules, LVS PASS | the same (590 rules in the release run) | sign-off drc, lvs |
| Detect pass, `detect_cycles - 650000 / lanes` | <= 7,500 | 5,483 | 5,483 | sign-off bench |
| Coverage, mutants | 90%, 26 of 30 and 14 of 20 | 98.4% lines, 97.7% branches; 28 of 30, 18 of 20 | 98.4%, 98.0%; 29 of 30, 17 of 20 | sign-off coverage, mutants |
| Instances | about 33,000 (estimate) | 38,080 logic cells at synthesis, buffers and ties aside; 54,647 placed | 39,640; 55,446 | sign-off size, final report |

Sign-off's power check weighs each SRAM's clock energy by the product of its
pin probabilities. With A_REN now low whenever the macro is disabled, that
product squares the read probability, so the check puts the nine SRAMs at
0.25 mW where the cycle counts of the RTL run give about 2.2 mW. Counted
that way the block draws about 17.4 mW, still 56% below release 1.2.

## Release 1.2

Release 1.2 is release 1.1 with two reset values changed by a functional ECO
on the release 1.1 layout. From a clean checkout of commit abfaa32,
`make signoff SIGNOFF_FLAGS=--release` gave (runs/release_1_2.rst):

```
SIGNOFF PASS sextans_ssb: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS sextans_ssb_eco: 32 passed; not applicable: rebuilt, levels
SIGNOFF PASS sextans_ssb_eco_1_2: 33 passed; not applicable: levels
make exit 0 after 6821 s
```

Its figures stand in the right-hand column of the table above and in
runs/release_1_2.rst.

## Open

No sign-off check fails on release 3.3 at either grade, and it meets the
requirements' targets. The project's clock report still misses two of the
plan's own budgets, which lie inside the requirements' limits; both stand in
signoff/pending:

- core_clk's latest sink has an insertion delay of 2.619 ns in shift mode
  and 2.600 ns in func at the slow corner (the func figure over by less than
  the printed digit), against the plan's 2.6 ns budget; the requirements'
  limit is 2.7 ns.
- core_clk's sinks spread 0.512 ns at the slow corner, against the plan's
  0.5 ns budget and the requirements' 0.6 ns. The flops alone spread 0.388
  ns; the nine SRAM clock pins lead the flops' mean by 0.210 to 0.273 ns. A
  flow that delays each leading SRAM pin by a buffer and allows 0.10 ns of
  useful skew reached the clock tree stage with SRAM leads of 0.12 to 0.243
  ns on the estimate, but was not routed (runs/runs.rst).
- The detect pass's worst case, with accumulator stalls and the opening
  time stamp, is not derived in the plan; the bench's 222,150 cycles hold at
  both grades (design review S7). No synchronizer MTBF is computed at
  either grade, since the kit's Liberty gives no metastability data (S14).
- Sign-off's power check puts the SRAMs at 0.25 mW, because it treats A_REN
  and A_WEN as independent; the RTL run's cycle counts give about 2.2 mW.
- Sign-off's mutant run leaves five survivors (27 of 30 and 18 of 20 are
  caught). Three drop a reset: u_correlator.beam_3, the acknowledge
  synchronizer's first stage and u_rotator.rotated_valid, which reload
  before any use, so the top-level bench cannot see them. The reset state
  bench (`make reset-state`, in CI) checks that each of the 392 registers
  that the RTL resets is known with its reset asserted and the clocks
  stopped, and after the release, and fails on each of the three
  (`make reset-state-bad`). The fourth, u_correlator.lag_base[4] inverted
  in the preload branch, has no test that kills it: tests/gating kills the
  bit inverted at the flop output but not the mutant as drawn. The fifth,
  new in the 3.1 draw, holds the pass end's wait for its stamp open
  (rtl/ssb_measure.sv, '!stamp_owed' stuck at 1): the renewed handshake
  still gives the next pass its own stamp, so the sign-off bench, which
  stays as it is, sees no difference. The reset bench's detect_mask_zero
  kills it (pass end 225.68 ns after the header against 459.70 ns at the
  earliest), but sign-off's mutant run does not run that bench. A clock
  inverted at one input queue entry's gate also survives the gating bench,
  since only timing shows a half-cycle capture.
- The reset state bench gives a synchronizer stage its source's resets as
  well as its own, so such a stage is judged only in the case of all
  resets, where the source is known.
- Two time stamp cases outside the integration conditions fail on releases
  1.1 to 3.3 (`make known-misses`): a request four core_clk cycles after a 2
  ns core reset, and a request after a core reset through which ts_clk was
  stopped, both get the stamp of the request before the reset. The
  integration notes rule both out.
- Hold margin at the fast corner is 0.052 ns in func and 0.055 ns in
  shift, just above the 0.05 ns target of the post-route ECO's hold repair.
- The release run of 3.3 was made in a build folder that started empty and
  built every stage from the files of 72d5a94 with uncommitted documents
  beside them; no clean clone of 72d5a94 was built to GDS. Its final figures
  and views equal those of the development build of 3a04a81.
- The reset values of release 1.2 rest on the reference model's figures at
  the reset period of 20 ms; the RTL was simulated at the workload's period
  only.
- DRC ran without the density rules, and the block has no metal or active
  fill.
- The loop filter measures frequency modulo the SSB rate, so the receiver
  must resolve the multiple. The requirements set no pull-in range.
- The instance count is above the plan's estimate of 33,000. The limits
  plan 66,000 cells with a bar at 99,000, which does not match the
  requirements' estimate of about 33,000.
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
| `make ci` | the test command: model check, time stamp unit bench, clock gating bench (tests/gating), reset state bench and its bad cases, the reset bench on the RTL, `signoff run --only lock,design,bench,mutants,coverage` at 115.2 MHz and `--only lock,design,bench` at 122.88 MHz, the flow through global placement at 122.88 MHz with its checks, the reset bench on the synthesized netlist, the register check's bad case, the listed misses, `signoff run --early` at both grades, the floorplan check on a bad layout, and the project's own checks on their bad cases, except the views check, whose bad case needs the final views |
| `make place` | synthesis, floorplan, global placement and placement repair |
| `make flow` | the flow to GDS: after detailed routing, extraction as sign-off takes it and three ECO rounds (`make eco`) |
| `make signoff` | the flow to GDS, the hand-off views, the whole sign-off at both speed grades (signoff/sextans_ssb.toml at 115.2 MHz and signoff/sextans_ssb_122m88.toml at 122.88 MHz, side by side), the project's own checks and the bad cases of the views and register checks (hours, outside CI); `SIGNOFF_FLAGS=--release` applies the release bars, `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, one grade after the other |
| `make release-3-0` | release 3.0 from commit 615c695 in a worktree under build/, and its own `make signoff --release` at both grades (about 1.5 h on 8 threads) |
| `make release-2-0` | release 2.0 from commit b15261d in a worktree under build/, and its own `make signoff --release` at 115.2 MHz (about 1.5 h on 8 threads) |
| `make release-1-2` | release 1.2 from commit abfaa32 in a worktree under build/, and its own `make signoff --release` (about 2 h on 8 threads) |
| `make views` | the hand-off views of the final database in build/views (doc/integration.rst); `make views-update` copies the LEF and Liberty files into views/ |
| `make check-views` | pins of the LEF, the Liberty models and the netlist against each other, and each model's clock-to-output against its corner timed alone; `make check-views-bad` must see it fail on a dropped pin and a model written with two corners loaded |
| `make power-breakdown` | release 1.2's sign-off power by unit and kind, from the outputs of `make release-1-2` (`make power-breakdown-windows` adds the split between the accumulation stretch and the detect pass) |
| `make reset-state` | the reset state bench (Icarus, four-state): each register of tests/reset_state/registers.txt is known with its reset asserted and the clocks stopped, and after the release, for all resets and each alone; `python3 scripts/reset_registers.py` renews the list from the RTL; `make reset-state-bad` must see it fail on three registers without their reset |
| `sh tests/resets/run.sh` | the reset bench: resets asserted and released with clocks stopped, the drop count at a core reset's fall, the first sample after a core reset, and the stamp of a pass that follows a mask 0 pass at once, at LANES 3 and 6 and both grades; `--netlist FILE` runs a gate-level netlist at LANES 3 (CI: the RTL and the synthesized netlist; `make reset-bench`: the synthesized and final netlists; `make reset-bench-bad` must see it fail on a copy of the RTL with the stamp handshake of release 3.0) |
| `sh tests/gating/run.sh` | the clock gating bench: register writes while units idle, single-beat packets and late-ready sinks, each reset alone, queue timing, a reset in mid-pass |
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
| 2.0 | b15261d | power-reduced revision from RTL: clock gates, rebuilt clock tree, SRAM read enable on reads only | runs/release_2_0.rst, runs/power_breakdown.rst |
| 3.0 | 615c695 | 122.88 MHz speed grade on the same database: accumulator prefetch, lane bias load, flow closed at 8.138 ns | runs/release_3_0.rst, runs/speed_grade_timing.rst |
| 3.1 | cdcd641 (record 959d812) | resets of the sample FIFO and the packet link and the time stamp handshake mended, new run from RTL | runs/release_3_1.rst |
| 3.2 | 42c9f79 | release 3.1's RTL with the clock trees rebuilt on a fitted clock wire estimate: core_clk within the requirements' insertion and skew targets | runs/release_3_2.rst |
| 3.3 | 72d5a94 | sample FIFO read side reset by a level request and acknowledgement, so that any number of rx resets with core_clk stopped act as one; clock trees rebuilt, new run from RTL | runs/release_3_3.rst |

Later RTL changes need a reason from a report, a review or a failing test.
runs/runs.rst lists every run of the flow.
