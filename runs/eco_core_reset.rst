ECO: core reset of the time reset synchronizer
==============================================

Release 1.0 carries one known fault. A core reset that is asserted and
released while core_clk is stopped and ts_clk runs leaves the time stamp
handshake in link reset, and every later detect pass waits for its stamp and
never ends. The core side holds its half of the handshake in reset until it
has seen the time side's link flag (u_timestamp.time_link_up) fall through
its synchronizer u_timestamp.u_time_reset_sync. That synchronizer had no
reset, so when core_clk was stopped over the whole of the time side's link
reset it kept its old 1, and the core side never saw the flag fall.

Release 1.1 fixes it as an ECO on the release 1.0 database. The RTL patch
(eco/core_reset_rtl.patch) resets u_time_reset_sync with the core domain's
synchronized reset, so the synchronizer reads 0 from every core reset until
the time side's flag comes up again. The release 1.0 RTL, flow scripts and
database stay as they were, and ``make signoff`` rebuilds the 1.0 database
byte for byte before the ECO runs on it.

Checking the change against the reset rules
-------------------------------------------

With the synchronizer cleared by the core reset, the core side no longer
waits for the time side's flag to fall. It leaves its link reset as soon as it
reads the flag high. After a short core reset with core_clk running, the
core side can therefore read the old 1 for up to two ts_clk periods before
the time side's own link reset begins. A probe outside the repository (the
time stamp unit bench with a snapshot request four core_clk cycles after a
2 ns core reset) showed it: the release 1.1 RTL returned the stamp of the
previous request, and the release 1.0 RTL a correct but later one. At the
ports this window cannot be reached while ts_clk runs, because the core reset
clears the reference loaded flag and a detect pass needs a complete reference
load first, at least 257 pkt_clk cycles (4.46 us) after the core domain
leaves reset. The window closes two ts_clk periods (200 ns) after core_rst_n
falls. The interface document and the integration notes now state the
condition: ts_clk must run for at least 300 ns after core_rst_n falls. A
core reset during which ts_clk is stopped, followed by a detect pass before
ts_clk runs again, can take a stale stamp. A second probe of the unit bench
showed it: with ts_clk stopped from 20 ns before a 300 ns core reset, a
request 5 us after the release got the previous stamp within 40 core_clk
cycles on the release 1.1 RTL, while the release 1.0 RTL gave no stamp until
ts_clk ran again.

Tests
-----

The top-level testbench gains a phase in its core_reset run
(eco/core_reset_bench.patch): after a reference load, core_clk and pkt_clk
stop, core_rst_n is asserted 200 ns later and released after 400 ns, and
core_clk restarts 900 ns after the release (1.5 us stopped, ts_clk running
throughout). The reference is loaded again and a detect pass must end within
20,000 core_clk cycles with all eight results, its pass end and the stamp at
the edge that the interface derives. On the release 1.0 RTL the run ends with
``ERROR ... no pass end after 20000 core cycles`` and BENCH FAIL, which the
ECO's sign-off plants as its fault (eco/core_reset_reverted.patch). The time
stamp unit bench's case ``+core_reset_clock_stopped`` gives 119 passed and
4 failed on the release 1.0 RTL and 123 passed on the patched copy
(``make known-misses``).

The rewire
----------

``make reset-rewire`` runs flow/reset_rewire.tcl on build/sextans_ssb/final.odb.
It finds the synchronizer's two flops by name, checks that each reset pin is
tied high, traces the core reset tree from core_reset_n through its buffers,
and moves both pins to the nearest driver that stays within the fanout limit
of 8 with two more loads. The tool's lines::

   rewire: u_timestamp.u_time_reset_sync.sync_meta$_DFF_P_ (sg13g2_sdfrbpq_1) RESET_B on net5645, tied by u_timestamp.u_time_reset_sync.sync_meta$_DFF_P__5646
   rewire: u_timestamp.u_time_reset_sync.sync_out$_DFF_P_ (sg13g2_sdfrbpq_1) RESET_B on net5646, tied by u_timestamp.u_time_reset_sync.sync_out$_DFF_P__5647
   rewire: core reset tree: 374 nets, 2435 pins
   rewire: candidate fanout29703 (sg13g2_buf_1) on net29666, 8 loads, 22.3 um away, full
   rewire: candidate fanout29704 (sg13g2_buf_1) on net29667, 6 loads, 24.3 um away
   rewire: chosen driver fanout29704 (sg13g2_buf_1) on net29667, 6 loads, 24.3 um
   rewire: tie cell u_timestamp.u_time_reset_sync.sync_meta$_DFF_P__5646 is left without a load
   rewire: tie cell u_timestamp.u_time_reset_sync.sync_out$_DFF_P__5647 is left without a load
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   rewire: cells added 0, removed 0, moved 0, resized 0
   reset_rewire: 420 s, 4211 MB peak, exit 0

A driver with room lay 24 um away, so the change is metal only. The wires of
the joined net and of the two tie nets were removed and routed again
incrementally. Detailed routing ended clean in its second iteration, and no
antenna rule broke, so no diode was added. The two tie cells keep their
places without a load, since no check fails on them (structure, LVS and DRC
pass). The ECO database, netlist, GDS and each corner's SPEF are written into
build/sextans_ssb_eco, and ``make views`` writes the hand-off views from
them. The LEF and the six Liberty models came out identical to those of
release 1.0.

Sign-off's frozen check, against build/sextans_ssb/final.odb with ports,
pins, pin order, outline, placement, clock tree and base layers kept:

============== =====
Figure         Value
============== =====
cells_added    0
cells_removed  0
cells_moved    0
cells_resized  0
nets_rerouted  3
============== =====

A comparison of the two DEF files' NETS sections gives the same three nets
(net29667 and the tie nets net5645 and net5646). No neighbouring net was
touched.

Before and after
----------------

Before is the sign-off of the release 1.0 database, after that of the ECO
database, both from the development build of commit 3eb1b58's sources
(sign-off without the release flag, so DRC ran all 862 rules). Slacks are in ns, with 5% OCV and sign-off's
extraction, at the slow, typical and fast corners. The moved pins' slacks are
the worse of the two flops.

=============================== ===================== =====================
Item                            Release 1.0           Release 1.1
=============================== ===================== =====================
Setup func slow / typ / fast    0.168 / 3.438 / 5.153 0.168 / 3.438 / 5.153
Setup shift slow / typ / fast   6.139 / 6.928 / 7.377 6.139 / 6.928 / 7.377
Hold func slow / typ / fast     0.196 / 0.125 / 0.060 0.196 / 0.125 / 0.060
Hold shift slow / typ / fast    0.196 / 0.125 / 0.060 0.196 / 0.125 / 0.060
Recovery func slow / typ / fast 1.659 / 4.427 / 5.980 1.659 / 4.427 / 5.980
Removal func slow / typ / fast  0.837 / 0.488 / 0.302 0.836 / 0.488 / 0.302
Moved pins, recovery func       untimed (tied high)   3.823 / 5.726 / 6.805
Moved pins, removal func        untimed (tied high)   3.986 / 2.305 / 1.354
Hold-buffer share               1.10%                 1.10%
DRC violations                  0                     0
LVS                             pass                  pass
Antenna                         0 nets                0 nets
Power, IR drop                  39.33 mW, 0.122%      39.33 mW, 0.122%
=============================== ===================== =====================

Setup in shift is the output budget at pkt_out_valid, the
tightest of the mode. The moved pins' figures come from
scripts/reset_pins_report.tcl (``make reset-pins-report``), one mode and
corner a session on sign-off's SPEF. In shift mode test_mode holds the core
reset synchronizer's output high, so the reset pins are constant there and
no recovery or removal path reaches them, before or after. The worst removal
path of the block, from the synchronizer's second stage to the core side's
link reset, moved by 1 ps with the new load on the reset tree.

Sign-off of the ECO configuration (signoff/sextans_ssb_eco.toml, which
records its figures under sextans_ssb_eco in runs/signoff.csv) in the
development run wrote the record, and gave::

   PASS  frozen       7 of 7 items passed
   PASS  faults       1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rebuilt      7 of 7 items passed
   SIGNOFF PASS sextans_ssb_eco: 32 passed; not applicable: levels, record

The release run of the same commit (runs/release_1_1.rst) rebuilt both
databases byte for byte, compared the record and gave ``SIGNOFF PASS
sextans_ssb_eco: 33 passed; not applicable: levels``.

Not checked
-----------

The two probes that show a stale stamp outside the stated condition ran on
the time stamp unit bench only, outside the repository. The testbench phase
covers one stop length and one restart phase.
The stamp's time valid flag is not checked in that phase, because the loop's
valid flags are clear after the reset.
