Release 2.0
===========

Release 2.0 is the power-reduced revision of release 1.2, built anew from
RTL, at commit b15261d.

Release run
-----------

From a clean clone of commit b15261d, with an empty build folder,
`make signoff SIGNOFF_FLAGS=--release` rebuilt the design from RTL to GDS,
wrote the hand-off views, ran sign-off with the release bars, the project's
own checks and the bad cases of the views and register checks:

```
SIGNOFF PASS sextans_ssb: 31 passed; not applicable: frozen, levels, faults
check_views failed the dropped pin and the fast model timed with the slow corner loaded, as it must
x_check failed both reset values of release 1.1, as it must
make exit 0 after 5324 s
```

The committed views equalled the rebuilt ones (rebuilt, 7 of 7), and the
figures agreed with runs/signoff.csv (record, 19 of 19). The ECO rounds'
reports were the same, byte for byte, as those of the development build of
the same commit, and so are the figures below. Under the release bars the
DRC deck ran its 590 base rules; the kit's extra rules are left out of a
release of over 10,000 cells, and density was not checked.

The development build of that commit (`make flow` on 8 threads, about 57
minutes from synthesis to GDS, `make views` in 238 s, then
`signoff run signoff/sextans_ssb.toml --record` in 30 minutes and
`make own-checks`) had passed the same way, with 862 DRC rules:

```
SIGNOFF PASS sextans_ssb: 30 passed; not applicable: frozen, levels, faults, record
```

Changes and their savings
-------------------------

Each change was chosen from the breakdown of release 1.2's sign-off power
(runs/power_breakdown.rst) and predicted in the specification's power plan.
The measured figures compare the kinds of that breakdown with
``make power-breakdown`` on the b15261d database and its sign-off outputs
(``POWER_DB``, ``POWER_SIGNOFF`` and ``POWER_DESIGN`` set to them).

================================== ================ ================================================
Change                             Predicted        Measured
================================== ================ ================================================
register clock gates, 76 new       12 to 22 mW      flop clock pins 14.90 to 3.68 mW, clock tree
(7,062 core_clk flops behind                        above the gates 15.54 to 4.81 mW, branches and
gates, 269 on the ungated tree)                     gates 1.79 to 2.03 mW: 21.7 mW less
sg13g2_buf_4 leaf buffers          0.8 to 1.2 mW    not measured apart from the gates' saving
tree rebuilt after the builder,    not predicted    ungated tree 5.65 (417162a) to 4.81 mW
padding removed                                     (b15261d): 0.84 mW less
SRAM read enable low while idle    0.3 mW           not measured: sign-off's SRAM figure
                                                    misreads it (below)
gates at the centre of their       0.3 mW           not measured alone
sinks, then beside their branch
downsizing with slack              0.1 mW           logic and data buffers 2.83 to 2.80 mW
================================== ================ ================================================

Sign-off's total fell from 39.33 to 15.45 mW. Its SRAM figure fell from 2.49
to 0.25 mW, but that fall is not real: the check weighs each SRAM clock
energy by the product of pin probabilities, and with A_REN now equal to
A_MEN and not A_WEN the read condition's probability is squared. The cycle
counts of the RTL run give about 2.2 mW for the SRAMs, so the block draws
about 17.4 mW.

Before and after
----------------

Release 1.2's figures are from its release run (runs/release_1_2.rst),
release 2.0's from its release run at b15261d. Power is sign-off's,
on the workload at the typical corner. Skew, insertion delay and the
hold-buffer share are from ``make own-checks`` on sign-off's SPEF.

=============================================== ====================== ======================
Figure                                          Release 1.2            Release 2.0
=============================================== ====================== ======================
power, mW                                       39.33                  15.45
clock / sequential / combinational / macro, mW  17.34 / 16.67 /        6.84 / 5.56 /
                                                2.83 / 2.49            2.80 / 0.25
internal / switching / leakage, mW              31.01 / 8.30 / 0.015   10.43 / 5.00 / 0.014
cell area, um2                                  980,796                964,794
placed cells                                    55,446                 54,647
logic cells at synthesis                        39,640                 38,080
die, um                                         1857.12 x 1512.00      1857.12 x 1500.66
setup func slow / typ / fast, ns                +0.168 / +3.438 /      +0.086 / +3.325 /
                                                +5.153                 +5.112
setup shift slow / typ / fast, ns               +6.139 / +6.928 /      +7.043 / +7.431 /
                                                +7.377                 +7.648
hold func slow / typ / fast, ns                 +0.196 / +0.125 /      +0.185 / +0.104 /
                                                +0.060                 +0.054
hold shift slow / typ / fast, ns                +0.196 / +0.125 /      +0.185 / +0.104 /
                                                +0.060                 +0.046
hold-buffer share                               1.10%                  1.30%
core_clk skew, slow                             0.463 ns               0.579 ns
crossing flops skew, slow                       0.259 ns               0.462 ns
insertion delay, slow (limit 2.7 ns)            2.469 ns               2.674 ns (core_clk,
                                                                       shift)
IR drop VDD / VSS                               0.122% / 0.103%        0.069% / 0.147%
=============================================== ====================== ======================

Power by unit, mW, with clock cells shared among the units of their sinks
(make power-breakdown on each database):

=============== =========== ===========
Unit            Release 1.2 Release 2.0
=============== =========== ===========
ssb_measure     5.007       0.593
ssb_packet      4.606       0.823
ssb_accumulator 4.366       1.486
ssb_rotator     4.212       2.206
ssb_sss_search  4.009       1.256
ssb_correlator  3.813       1.451
ssb_lane (3)    4.985       4.474
ssb_ingress     1.436       1.050
ssb_beam_port   5.523       1.473
(8)
ssb_timestamp   0.821       0.290
rest            0.549       0.352
=============== =========== ===========

Runs
----

The first build of the gated RTL missed setup by 0.496 ns after the tree:
the builder had padded the root of the ungated register tree with twelve
buffers to match the gates, leaving the ungated read pointers 0.3 ns after
the gated sums they feed. The flow now removes padding above the ungated
flops, delays early gates and gives the gates at the ends of failing paths
up to 0.15 ns more. Its first post-route ECO then strung 45 buffers on one
lane path (-1.138 ns); the ECO now repairs setup by sizing alone. Two slew
and two capacitance pins on routed nets, which repair_design left alone, are
now mended by a larger driver or a buffer. The last build moved each gate
beside the first buffer of its branch after the tree: a gate that drove 190
um of wire had given 0.77 ns of delay, 3.272 ns of insertion and 0.824 ns of
skew at the slow corner, against 2.991 and 0.560 ns after the move.

The build of commit 417162a passed sign-off (16.30 mW, setup +0.084 ns,
hold +0.049 ns), but its insertion delay at the slow corner stayed above
2.7 ns on core_clk, pkt_clk, rx_clk and ts_clk (3.005 ns at most, in shift
mode). The deepest gated branch set the tree's latency, and the ungated
register tree was padded to it. Its slow functional timing model read 2.0%
below the database timed alone, at the tolerance of the views check.

Rebuilt clock tree (flow of commit 6ab18b3)
-------------------------------------------

The tree builder had padded every core_clk branch with 0.43 to 1.1 ns of
buffers while the gates stood at the centres of their sinks. The flow now
removes that padding, raises the deepest gates, upsizes the 32 buffers that
drive gates, rebalances every branch to the latest one and matches the other
domains 0.05 ns above the core_clk mean (the plan's section on the clock
tree). A trial build without the domain allowance left the shift-mode means
0.209 ns apart, which gave the allowance.

The development build of commit 6ab18b3 (`make flow` on a new machine: cts
615 s, route 980 s, the two ECO rounds 724 and 707 s), `make views`,
`signoff run signoff/sextans_ssb.toml --record` and `make own-checks` on
sign-off's SPEF gave:

=============================================== ======================
Figure                                          6ab18b3 build
=============================================== ======================
ECO report, slow setup / fast hold              +0.109 / +0.055 ns
sign-off power on the workload, typical         15.452 mW
sign-off setup / hold, worst                    +0.109 / +0.046 ns
core_clk insertion, slow, func / shift          2.664 / 2.674 ns
core_clk skew, slow                             0.580 ns
crossing flops, core_clk to pkt_clk and back    0.424 / 0.464 ns
shift-mode domain means, slow                   within 0.110 ns
hold-buffer share                               1.30%
views check, largest model difference           -1.9% (func slow)
=============================================== ======================

```
SIGNOFF FAIL sextans_ssb (not signed off): 29 passed; failed: electrical; not applicable: frozen, levels, faults, record
```

Electrical failed on one pin at the slow corner in both modes:
fanout29754/X (sg13g2_buf_1) drove 300.7 fF against its 300 fF limit. The
ECO's second round had seen it at 297.2 fF, timing the nets it changed on
the placement estimate. The ECO now strengthens each driver within 2% of a
slew or capacitance limit, not only those over it; on the same layout its
first round found eight such pins and strengthened six drivers (three
fanout buffers and one flop to the next size, two gates given a buffer), and
its second round found none. That flow ran to GDS. `signoff run --only
electrical --out build/signoff/electrical` on it failed on one other pin at
the slow corner in both modes: u_beam_port[6].u_port.rdata[22]$_DFF_P_/Q
(sg13g2_sdfrbpq_1) drove 300.1 fF against 300 fF, though the ECO's second
round, timing on the first round's extraction, found no pin within 2% of a
limit. The net, beam_rdata[214], carries 0.2791 pF of wire in the first
round's extraction (eco1_rc_slow.spef) and 0.2916 pF in the finish stage's
(final_slow.spef), 4.5% more: the second round times every net it leaves
alone on the first round's extraction, so coupling from the neighbours that
it reroutes goes unseen. The ECO therefore gains a third round on the second round's
extraction (Makefile, target eco). Run by hand on this layout (openroad
flow/eco.tcl from the eco database, outside make, so its picture step
stopped for want of the offscreen display setting after the database and
its extraction were written), it found that one pin within 2%, sized the
flop up and read no slew or capacitance pin over on its own extraction:
slow setup +0.086 ns, fast hold +0.054 ns, 4 cells changed, 21 nets routed
again, 0 routing violations. That layout was not signed off; the build
below is.

Third ECO round (flow of commit b15261d)
----------------------------------------

`make eco` now runs three rounds, each on the previous round's extraction.
On a new machine, `make flow` from synthesis took 57 minutes (cts 604 s,
route 962 s, ECO rounds 518, 513 and 285 s). The rounds' own reports read:

======= ========================= ================ ================ ======= ========
Round   Pins within 2% of a limit Slow setup (ns)  Fast hold (ns)   Cells   Nets
                                                                    changed rerouted
======= ========================= ================ ================ ======= ========
eco1    8 (6 drivers)             +0.011 to +0.103 +0.009 to +0.053 201     406
eco2    0                         +0.103 to +0.107 +0.053 to +0.054 28      47
eco     1 (1 driver)              +0.107 to +0.086 +0.054 to +0.054 4       21
======= ========================= ================ ================ ======= ========

The third round found u_beam_port[6].u_port.rdata[22] within 2% of its
capacitance limit, as the run by hand had, and sized it up to
sg13g2_sdfrbpq_2; every round ended with 0 routing and 0 antenna
violations. Sign-off then passed with electrical clean at every mode and
corner, and the own checks passed, the views check's largest model
difference at -1.9% (func, slow, pkt_out_data[2]).

