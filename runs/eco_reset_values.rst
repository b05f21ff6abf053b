ECO: reset values of the SSS shift adjustment and the loop gain
===============================================================

Release 1.1 resets the correlator's SSS shift adjustment (unit 2, address
0x00) to 0, and the integration notes asked the receiver to write +8 after a
reference load. Release 1.2 changes the reset value, so that a detect pass
from reset with only the reference loaded gives the results of a configured
block. Reading every other reset value against the same pass found a second
value with the same flaw, the accumulator's loop gain (unit 1, address 0x00,
bits 23:16), which joins the change. Release 1.2 resets the adjustment to
+10 and the loop gain to 3, as a functional ECO on the release 1.1 database.

The reason from the model
-------------------------

scripts/reset_value_figures.py runs the reference model's own functions over
many beams and writes the figures below (``python3
scripts/reset_value_figures.py``, 657 s on one core, seed 2025). Settled
means 24 SSBs with forgetting shift 3, where the signal gain is 0.959 of its
steady state. The workload's conditions are those of the workload case: SNR
-6 to +2 dB, offsets within 40 Hz, tau 0 to 37, any PCI.

Over 512 settled beams in the workload's conditions, no beam reports another
PCI, SS-RSRP, SS-SINR or detection flag at an adjustment of 0 than at +8 (0
of 512 for each field). SS-RSRP, SS-SINR and the flag come from the PSS
search alone, so they cannot change. What changes is the bin store that the
SSS search reads:

========== ================== ================== ==================
Adjustment Clamped bins, mean Beams with a clamp Largest bin, median
========== ================== ================== ==================
0          127.0 of 127       512 (100%)         41,666
+8         33.9 of 127        438 (85.5%)        163
+9         0.1 of 127         27 (5.3%)          82
+10        0.0 of 127         0                  41
========== ================== ================== ==================

At 0 the search runs on the bins' signs alone, and at +8 a quarter of the bins
still clamp. Below the workload's conditions (-20 to -12 dB, 256 beams, 236
detected at +8), 12 beams (4.7%) report another PCI at 0 than at +8, most of
them beams that are not detected, and the PCI differs from that of an
unclamped search on 5 of the 236 detected beams at 0 and at +8 and on 2 at
+10.

The value follows from the specification's arithmetic. A noise-free beam's
DFT bin is 1.23 times its PSS correlation C with the full-scale 5-bit
reference (largest tap 15). The shift h = floor(e_peak / 2) + a places 2^h
between \|C\| 2^(a - 15) and \|C\| 2^(a - 14), so a stored bin lies between
1.23 x 2^(14 - a) and twice that: 79 to 158 at +8, 40 to 79 at +9, 20 to 40
at +10. +9 is the smallest value that keeps a noise-free bin within 127, and
+10 leaves room for the noise of the workload's weakest beams. A reference
loaded at half scale needs one step more.

The loop gain of 16 is 2.34 times the gain that corrects a phase error in one
step at the reset period (6.83 at 153,600 samples). From reset, with only the
reference loaded, 256 beams with offsets within the 25 Hz capture range and
the workload's SNRs gave after 24 SSBs:

==== ================= ============= ========== ===================
Gain Ratio to one step rms error, Hz Worst, Hz  Beams off the range
==== ================= ============= ========== ===================
2    0.29              0.46          1.21       0
3    0.44              0.51          1.35       0
4    0.59              0.60          1.57       0
8    1.17              1.08          3.50       0
16   2.34              2.65          15.91      22
==== ================= ============= ========== ===================

Off the range means reported on an alias 50 Hz or more away. At every gain
from 2 to 8, three beams within 1 Hz of the 25 Hz edge are reported on the
neighbouring alias, the same beams each time. Gain 3 has the smallest error
after 8 SSBs (0.73 Hz rms) and lies within 0.05 Hz of gain 2 after 24. The
workload case runs gain 40 at a period of 9,216 samples, 0.35 of its one-step
gain, which equals a gain of 2.4 at the reset period.

The other reset values hold for such a pass: the forgetting shift 3 (no
saturation in any run), the loop enabled (with it off, 52 of 64 beams were
detected and 9 to 15 PCIs were wrong), the threshold 53 (64 of 64 signal
beams detected, highest noise-only SS-SINR 48), the SSS offset 548 (2 x
(256 + 18) samples) and the period of 153,600 samples (20 ms at 7.68 MS/s).
The increments, window starts and arming are the receiver's to set, and the
status fields were judged from the interface document only.

Tests
-----

The repository's generator gains a case, tests/cases/reset_values: the
workload case with the SSS shift adjustment +10, the loop gain 3, the
threshold 53, the forgetting shift 3 and the loop enabled written, and reads
of those registers before the detect pass. It is valid on every release while
its writes are sent, and the release 1.2 model reproduces all six committed
cases byte for byte. The bench patch (eco/reset_values_bench.patch) adds a
phase to the core_reset run: core and rx resets, reads of the three registers
at their reset values, then the reset_values case with its correlator writes
and its accumulator control write left out. Every packet out must match the
case, and every beam's result must come from a filled buffer. The patched
model, given the same stimulus without those writes, gives the 104 expected
words exactly. The release 1.1 model gives 26 other words: the register reads,
the eight beams' increments, and word 3 (SSS shift 7 in place of 17, and the
metric) and word 4 of every result. The PCI and SS-RSRP words do not change.

Two existing checks relied on the old reset values without writing them and
were changed to keep testing what they tested. The core_reset run's register
checks after a core reset now expect the new values, and the alias run's
all-zero beam expects the SSS shift to equal the reset adjustment. The busy
run predicted its first loop update with the reset gain of 16, so it now
writes that gain first. No other run depends on either value.

The 1.2 configuration carries two faults, each applied alone to the copy
(eco/sss_adjust_reverted.patch and eco/loop_gain_reverted.patch). With the
adjustment at 0 the core_reset run fails on its register checks and on
packet-out word 43, and the alias run on word 3 of the all-zero result. With
the gain at 16 the core_reset run fails on the accumulator control checks and
on word 7, beam 0's increment. The four-state check reads both registers
after every reset on the 1.2 netlists, and ``make x-check-register-bad`` sees
it fail on the release 1.1 netlist.

The ECO
-------

No tool computes a functional patch, so the ECO is built from the
resynthesis. ``make register-changes`` compares the flops of the release 1.1
and release 1.2 synthesized netlists by register name, since Yosys names each
flop after its register and its generic cell, whose name carries the reset
value. Only five flops differ, and only in their reset value::

   register_changes: 7841 registers in build/sextans_ssb_eco/synth.v
   register_changes: 7841 registers in build/sextans_ssb_eco12/synth.v
   register_changes: reset_value u_accumulator.loop_gain[0] 0 1 sg13g2_dfrbpq_1
   register_changes: reset_value u_accumulator.loop_gain[1] 0 1 sg13g2_dfrbpq_1
   register_changes: reset_value u_accumulator.loop_gain[4] 1 0 sg13g2_dfrbpq_1
   register_changes: reset_value u_correlator.shift_adjust[1] 0 1 sg13g2_dfrbpq_1
   register_changes: reset_value u_correlator.shift_adjust[3] 0 1 sg13g2_dfrbpq_1

The kit has no set-only flop, so the resynthesis keeps a reset-type flop
for each bit that resets to 1 and stores the bit inverted. ``make
reset-value`` (flow/reset_value_eco.tcl) does the same on the release 1.1
database: an inverter ahead of each flop's D and one after its Q toward the
logic, which turns the flop's reset value over. The scan path stays on Q, so
the chains, their order and the chain file do not change. A set-type scan flop
(sg13g2_sdfbbp_1) has the same width and would have needed no new cell, but
it changes the flop's master, moves every pin of the flop, including the
clock pin, and needs a tie cell for its second reset pin. The inverter pair
leaves the flops and the clock tree as they are and matches the resynthesis
register for register.

Each inverter (sg13g2_inv_2) takes the site of the nearest sg13g2_fill_4,
which has its width, 2 to 14 um from its pin. Every start cell is LOCKED
while the placer legalizes, and gets its status back after. Only the touched
nets are routed again, incrementally. The tool's lines::

   reset_value_eco: u_correlator.shift_adjust[3]: flop u_correlator.shift_adjust[3]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1), reset value 0 to 1
   reset_value_eco: d inverter of u_correlator.shift_adjust[3] replaces FILLER_233_2545 at (1231.68, 892.08) MX, 12.1 um from D
   reset_value_eco: q inverter of u_correlator.shift_adjust[3] replaces FILLER_234_2607 at (1261.44, 895.86) R0, 7.2 um from Q
   reset_value_eco: u_correlator.shift_adjust[3]: D net _01899_ feeds the D inverter in place of D, Q net shift_adjust\[3\] is driven by the Q inverter (4 logic loads), 1 scan load stays on Q
   reset_value_eco: fillers added 0
   reset_value_eco: cells added 10, removed 10 (FILLER_233_2545, FILLER_234_2607, FILLER_235_2602, FILLER_236_2562, FILLER_246_2922, FILLER_246_2944, FILLER_252_2905, FILLER_254_2890, FILLER_255_2859, FILLER_260_2883), moved 0, resized 0
   reset_value_eco: nets routed again 20
   reset_value_eco: detailed route violations 0, antenna violations 0
   reset_value: 349 s, 4339 MB peak, exit 0

The loop gain's bits 0 and 1 take their D straight from the write data bus
(reg_wdata[16] and [17]), so those two long nets are routed again too.
Detailed routing ended clean, no antenna rule broke, and no filler was
needed. The stage extracts as sign-off does and writes the database, netlist,
GDS and each corner's SPEF into build/sextans_ssb_eco12, and ``make views``
writes the hand-off views from them. The LEF and the six Liberty models came
out identical to those of releases 1.0 and 1.1.

Sign-off's frozen check, against build/sextans_ssb_eco/final.odb with ports,
pins, pin order, outline, placement and clock tree kept, and no exception:

============== =====
Figure         Value
============== =====
cells_added    10
cells_removed  0
cells_moved    0
cells_resized  0
nets_rerouted  22
============== =====

The frozen check does not count fillers as start cells, so the ten fillers
that the inverters replaced are not removed cells, and listing them under
``except`` failed the check as names that match no change. A comparison of
the two DEF files' NETS sections gives the same 22 nets: the 20 that the ECO
touched and two neighbours that the detailed router moved (_32349_ and
net29895). The configuration's goals stand at these figures.

Before and after
----------------

Before is the sign-off of the release 1.1 database, after that of the
release 1.2 database, both development runs without the release flag (DRC
ran all 862 rules). Slacks are in ns, with 5% OCV and sign-off's extraction,
at the slow, typical and fast corners. The changed flops' rows are the worst
of the five flops, from ``make reset-value-report`` (scripts/flop_timing_report.tcl,
one mode and corner a session on sign-off's SPEF).

====================================== ======================== ========================
Item                                   Release 1.1              Release 1.2
====================================== ======================== ========================
Setup func slow / typ / fast           0.168 / 3.438 / 5.153    0.168 / 3.438 / 5.153
Setup shift slow / typ / fast          6.139 / 6.928 / 7.377    6.139 / 6.928 / 7.377
Hold func slow / typ / fast            0.196 / 0.125 / 0.060    0.196 / 0.125 / 0.060
Hold shift slow / typ / fast           0.196 / 0.125 / 0.060    0.196 / 0.125 / 0.060
Recovery func slow / typ / fast        1.659 / 4.427 / 5.980    1.659 / 4.427 / 5.980
Removal func slow / typ / fast         0.836 / 0.488 / 0.302    0.836 / 0.488 / 0.302
Changed flops, setup at D, func        3.686 / 5.622 / 6.710    3.582 / 5.549 / 6.666
Changed flops, hold at D, func         0.712 / 0.395 / 0.233    0.759 / 0.418 / 0.251
Changed flops, setup from Q, func      2.431 / 4.742 / 6.061    2.424 / 4.738 / 6.055
Changed flops, hold from Q, func       0.322 / 0.182 / 0.087    0.291 / 0.166 / 0.077
Changed flops, recovery, func          2.755 / 5.078 / 6.391    2.752 / 5.077 / 6.390
Changed flops, removal, func           4.379 / 2.531 / 1.485    4.379 / 2.531 / 1.485
Changed flops, setup at D, shift       34.067 / 36.003 / 37.091 33.963 / 35.930 / 37.047
Changed flops, hold at D, shift        0.712 / 0.395 / 0.233    0.759 / 0.418 / 0.251
Changed flops, hold from Q, shift      0.322 / 0.182 / 0.087    0.291 / 0.165 / 0.077
Hold-buffer share                      1.10%                    1.10%
DRC violations                         0                        0
LVS                                    pass                     pass
Antenna                                0 nets                   0 nets
Power, IR drop                         39.33 mW, 0.122%         39.33 mW, 0.122%
====================================== ======================== ========================

The block's worst paths do not pass through the changed flops, so its worst
slacks did not move. The inverter at D adds delay ahead of each flop, which
costs up to 0.10 ns of setup slack and adds hold slack. The Q inverter takes
the logic loads off Q, so the scan path from Q, which sets the worst hold
from the changed flops, got 10 ps faster at the fast corner. In shift mode test_mode holds the core reset synchronizer's output
high, so the flops' reset pins are constant and no recovery or removal path
reaches them, before or after.

Sign-off of the release 1.2 configuration (signoff/sextans_ssb_eco_1_2.toml,
which records its figures under sextans_ssb_eco_1_2 in runs/signoff.csv) in
the development run wrote the record and gave::

   PASS  equiv        6 of 6 items passed, 142 s
   PASS  frozen       6 of 6 items passed, 253 s
   PASS  gatesim      24 of 24 items passed, 357 s
   PASS  drc          3 of 3 items passed, 1767 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 69 s
   SIGNOFF PASS sextans_ssb_eco_1_2: 32 passed; not applicable: levels, record

Equivalence compares the ECO netlist with the resynthesis register by
register, so the inverted storage of the five bits is proved, not only
simulated. The bench passes on the patched RTL, and gatesim runs it on the
resynthesis and on the ECO netlist (24 of 24). The project's own checks on
the release 1.2 database passed: scan flush through all 36 chains, the
four-state check on the resynthesis and the ECO netlist with the two
registers read at 0x0000000a and 0x00030103 after every reset, the clock and
hold reports, the outline report and the views check.

Not checked
-----------

The reset values were chosen from the reference model. The RTL runs from
reset only at the workload's period of 9,216 samples, not at the reset
period of 153,600, which would take about 17 times as long to simulate per
SSB. The figures at the reset period are the model's. The two time stamp
cases that the integration conditions rule out stay as listed misses (``make
known-misses``), and fail on the release 1.1 and 1.2 copies alike, since this
ECO does not touch the time stamp unit.
