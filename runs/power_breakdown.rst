Power breakdown of release 1.2
==============================

Release 1.2 (commit abfaa32) is signed off at 39.33 mW, the sign-off power
of its final netlist on the workload run at the typical corner. This record
breaks that figure down by unit and by kind, so that each change of release
2.0 can be chosen from it. ``make power-breakdown`` writes the tables from the
release 1.2 sign-off outputs of ``make release-1-2`` (its power/instances.tsv,
its pin activity and its typical SPEF) and the release 1.2 database;
``make register-activity`` first runs the workload on the RTL with a
generated monitor. The figures below come from that run (scripts
power_netlist.tcl, power_flop_clock.tcl and power_breakdown.py, 2 min 52 s
on 4 threads). The 146,718 instances add up to 39.3275 mW, the sign-off
total, and every instance has a kind.

By kind
-------

================================== ======= =========================================================
Kind                               mW      Sign-off group
================================== ======= =========================================================
clock tree above the gates         15.543  clock (623 core_clk cells 14.744, rx 0.385, pkt 0.310,
                                           ts 0.095)
clock tree below the 55 gates      1.670   clock
clock gates and muxes              0.123   clock
flop clock pins                    14.904  sequential
flop data                          1.767   sequential
logic                              1.851   combinational
data buffers (repair, hold)        0.975   combinational
SRAM read                          2.088   macro
SRAM write                         0.095   macro
SRAM enabled idle                  0       macro
SRAM clock only                    0.311   macro
total                              39.327
================================== ======= =========================================================

Sign-off's own groups are clock 17.34, sequential 16.67, combinational 2.83
and macro 2.49 mW. Every clock tree cell of release 1.2 outside the gated
branches is an sg13g2_buf_16: the tree builder took the largest buffer of its
list for the leaf clusters (1,517 clock buffers, 17.05 mW).

The clock-pin part of each flop comes from a second OpenSTA session on the
same database, SPEF and activity, with every pin of every flop and SRAM but
the clock set to a toggle density of 0. It matches sign-off to 1 nW on 7,555
of the 7,850 flops and SRAMs; the rest, the SRAMs and the flops that their
outputs drive, differ by 0.025 mW in all, which stays in the data part.

============================ ======= ========= ======= ====================== ==================
Flops                        Count   Clock pin Data    Clock pin per flop     Mean clock
============================ ======= ========= ======= ====================== ==================
core_clk, on the ungated tree 2,884  12.849    0.388   4.46 uW, 38.7 fJ/cycle 115.2 MHz
core_clk, behind a gate      4,438   1.504     1.364   0.34 uW                9.2 MHz
rx_clk, pkt_clk, ts_clk      519     0.552     0.014
============================ ======= ========= ======= ====================== ==================

By unit
-------

Clock tree cells are shared among the units of the flops, SRAMs and gates
below them in proportion to their number, and a cell of the flattened logic
takes the unit of the cells it drives.

=============== ============== ================ ========== ======
Unit            Ungated tree   Flop clock pins  Other      Total
=============== ============== ================ ========== ======
ssb_measure     2.454          2.527            0.026      5.007
ssb_packet      2.299          2.285            0.022      4.606
ssb_accumulator 2.296          1.705            0.365      4.366
ssb_rotator     2.058          1.481            0.673      4.212
ssb_sss_search  1.387          1.774            0.848      4.009
ssb_correlator  1.466          1.435            0.912      3.813
ssb_lane (3)    0.054          1.086            3.845      4.985
ssb_ingress     0.728          0.659            0.049      1.436
ssb_beam_port   1.942          1.561            2.020      5.523
  (8)
ssb_timestamp   0.438          0.372            0.011      0.821
rest                                                       0.549
=============== ============== ================ ========== ======

Other holds the gated branches, flop data, logic, data buffers and SRAMs.
The eight beam ports' SRAMs draw 0.231 mW each (read 0.184, write 0.012,
clock only 0.035) and the reference SRAM in the correlator 0.641 mW.

SRAMs
-----

The Liberty gives the clock-pin energy of each state: a read 36.01 pJ
(512x32) and 26.01 pJ (256x32), a write 42.32 and 33.45 pJ, and a clock edge
with the macro disabled 0.32 and 0.30 pJ. The wrappers drive A_REN as the
inverse of A_WEN, so an enabled macro always reads or writes and the enabled
idle state never occurs. The cycles in each state were counted in the RTL
run, and OpenSTA's clock-pin power was shared among the states by cycles times
energy. Reads take 4.4% of a beam SRAM's cycles and 20.3% of the reference
SRAM's.

Register groups
---------------

A load is a clock edge on which any bit of a group changes. 531 groups cover
the 7,841 flops. The RTL bit toggles agree with the gate-level Q toggles
within 2% on all 526 groups whose flops kept their RTL encoding; five state
registers were recoded by synthesis and are counted as whole signals.

============ ========== ====== ===== ========== ==========
Clock        Loads      Groups Flops Flop power Clock pin
============ ========== ====== ===== ========== ==========
ungated      never      23     173   0.741      0.740
ungated      under 1%   310    1,915 8.041      8.008
ungated      1 to 10%   60     825   3.601      3.429
ungated      10 to 50%  24     466   1.410      1.214
ungated      50% or more 1     24    0.010      0.009
behind gate  under 1%   69     1,194 0.502      0.316
behind gate  1 to 10%   17     2,710 0.910      0.421
behind gate  10 to 50%  27     534   1.456      0.767
============ ========== ====== ===== ========== ==========

The largest ungated groups are the packet unit's input and transmit queues
(132 flops each, 0.62 and 0.60 mW, loads on 0.05% and 0.02% of edges), the
correlator's lane operands and reference words (loads on 34% and 20% of
edges, all in the detect pass), the measure unit's pipeline (under 1%), and
the time stamp's 56-bit snapshot (one load in the run).

Workload stretches
------------------

The workload starts with a setup of 977 core_clk edges (reference load and
configuration), accumulates 27,136 samples over three SSB periods in 420,302
edges, runs the detect pass in 222,143 edges (the correlator's pass_running
flag; the bench counts 222,150 cycles from the accepted command to the pass
end packet) and ends with 2,820 edges. Groups holding 1,467 ungated flops
(6.47 mW) never load during the accumulation stretch, and groups holding
1,614 (6.27 mW) never load during the detect pass. The SSS bin store's gate is
open on 10.2% of the detect pass's edges and on none of the accumulation's.

Sign-off's power check, run on the release 1.2 database for each stretch
alone (``make power-breakdown-windows``, configurations
signoff/sextans_ssb_accumulation.toml and sextans_ssb_detect.toml, 128 s
each), splits the power as follows. The accumulation stretch runs from the
first sample (8,466.62 ns) to the 27,136th (3,541,693 ns), and the detect
pass from the accepted command (3,656,702 ns) to the pass end packet
(5,584,903 ns).

===================================== ============ ======= ===========
Kind, mW                              Accumulation Detect  Whole run
===================================== ============ ======= ===========
clock tree above the gates and muxes  15.552       15.552  15.552
clock tree below the gates, gates     0.197        4.823   1.784
flops                                 14.659       21.813  16.671
logic and data buffers                0.944        6.492   2.826
SRAMs                                 0.579        6.171   2.494
total                                 31.932       54.851  39.327
energy, uJ                            112.8        105.8   220.6
===================================== ============ ======= ===========

The accumulation stretch lasts 3.53 ms and the detect pass 1.93 ms. During
accumulation, 30.2 of the 31.9 mW is the ungated clock tree and the flop
clock pins, which toggle whether or not a register loads. In the detect pass
the lanes, the SSS search and the SRAM reads add 23 mW, of which the gated
branches, logic and SRAMs are the work itself.

What was not measured
---------------------

The activity is sign-off's, from a gate-level run without cell delays, so
glitch power is left out. The per-unit attribution of shared clock cells is a
proportional share, not a measurement.
