Release 1.1
===========

Release 1.1 is commit 3eb1b58. It was built from a clean checkout of that
commit, with build/ empty, by ``make signoff SIGNOFF_FLAGS=--release`` on 8
threads. The run started at 16:48 and ended after 6,773 s (1 h 53 min) with
make's exit status 0. It rebuilt the release 1.0 database from RTL to GDS,
applied the ECO's patches to the source copy and synthesized it, ran the
reset rewire on the release 1.0 database, wrote the hand-off views of the
ECO database, and then ran the sign-off of both configurations under the
release bars, the project's own checks on both databases and the views
check's bad case.

.. code-block:: text

   SIGNOFF PASS sextans_ssb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks passed
   SIGNOFF PASS sextans_ssb_eco: 33 passed; not applicable: levels
   own checks passed
   check_views failed the dropped pin and the fast model timed with the slow corner loaded, as it must
   make exit 0 after 6773 s

The release 1.0 configuration no longer lists the views, which belong to the
ECO database, so its rebuilt check has nothing to judge. The ECO
configuration's frozen, faults (the reverted fix fails the bench's core_reset
run), equiv (the ECO netlist against the patched RTL's synthesis), rebuilt
and record checks all applied and passed. Nothing is on the pending list.

The ECO
-------

The fault and its fix are in the design review (row F1) and in
runs/eco_core_reset.rst. ``make eco-source`` applies eco/core_reset_rtl.patch
and eco/core_reset_bench.patch to a copy of the RTL and benches in
build/sextans_ssb_eco/source, which ``make eco-synth`` synthesizes as the
equivalence reference. ``make reset-rewire`` then moves the two reset pins on
the release 1.0 database. signoff/sextans_ssb_eco.toml includes the same
locked limits as release 1.0, judges the patched copy and the ECO database,
and sets the frozen figures as goals.

Stage times
-----------

=================== ========== ==========================================
Stage               Time (s)   Peak memory or note
=================== ========== ==========================================
synth               46         0.5 GB
floorplan           14         0.5 GB
place_global        343        0.6 GB
place               133        0.8 GB
cts                 473        1.2 GB
groute              569        1.3 GB
route               1,019      4.4 GB
route_rc            18         0.6 GB
eco1                650        5.1 GB
eco                 325        4.6 GB
finish              66         1.4 GB
ECO synthesis       40         0.5 GB, the patched copy
reset_rewire        319        4.2 GB
views               277        two sessions at a time
sign-off 1.0        about 630  DRC the longest check
own checks 1.0      about 420
sign-off 1.1        about 700
own checks 1.1      about 720  with the views check's bad case
=================== ========== ==========================================

The release 1.0 run of commit ffed185 took 6,284 s on another machine of the
same kind, and the same release 1.0 build took 2 h 51 min on a slower one,
so machines differ by a factor of about 1.6.

Reproducibility
---------------

The final database of the release 1.0 flow equals the one built in the
development run of the same sources byte for byte, and so does the ECO
database. The release 1.0 sign-off figures equal those of the release 1.0
run (runs/release_1_0.rst), and the record check compared the figures of
both configurations with runs/signoff.csv (19 of 19 items each). A
comparison of the NETS sections of the two final DEF files finds the same
three nets changed (net29667, net5645 and net5646). The LEF and the six
Liberty models of the ECO database equal the committed ones (rebuilt: 7 of
7). The views of the release 1.0 database, written again from the
development build with ``make views VIEW_BUILD=build/sextans_ssb
VIEWS=build/views10``, differ from those of release 1.1 only in the netlist
(the two RESET_B connections), the GDS and the SPEF files, as the last column
of the views table below gives.

Figures of the ECO database
---------------------------

The limits are the specification's and the ECO's goals. The hold-buffer
share, clock and outline figures come from the project's own reports
(scripts/hold_report.tcl, scripts/clock_report.tcl,
scripts/outline_report.tcl) on the ECO database with sign-off's SPEF of each
corner.

=============================================== ==================== ===============================
Figure                                          Limit                Release 1.1
=============================================== ==================== ===============================
setup, func, slow / typ / fast                  >= 0                 +0.168 / +3.438 / +5.153
setup, shift, slow / typ / fast                 >= 0                 +6.139 / +6.928 / +7.377
hold, func, slow / typ / fast                   >= 0                 +0.196 / +0.125 / +0.060
hold, shift, slow / typ / fast                  >= 0                 +0.196 / +0.125 / +0.060
recovery and removal, func, slow / typ / fast   >= 0                 +1.659 / +4.427 / +5.980 and
                                                                     +0.836 / +0.488 / +0.302
recovery / removal on the moved pins, func      >= 0                 +3.823 / +3.986 (slow),
                                                                     +5.726 / +2.305 (typ),
                                                                     +6.805 / +1.354 (fast)
slew, capacitance, fanout (8, clocks too)       Liberty and SDC      no pin over, every mode and
                                                                     corner
hold buffers and delay cells                    < 8% of cell area    1.10% (655 hold buffers, 6
                                                                     other delay cells)
skew per domain, SRAM pins included             <= 0.6 ns            0.463 ns (core_clk, slow), pkt
                                                                     0.056, rx 0.223, ts 0.050
insertion delay                                 <= 2.7 ns            2.469 ns (core_clk, slow,
                                                                     shift)
domains matched for shift mode                  <= 0.2 ns            0.187 ns (slow), 0.124 (typ),
                                                                     0.087 (fast)
aspect ratio                                    <= 1.6               die 1.228
frozen figures                                  0 cells, <= 3 nets   0 cells added, removed, moved
                                                                     or resized, 3 nets rerouted
die                                             <= 2,810,000 um2     1857.12 x 1512.00 um,
                                                (goal)               2,807,965 um2
logic cells at synthesis, cells, cell area      about 33,000         39,645 (buffers and ties
                                                instances            aside), 55,436 placed,
                                                (estimate)           980,723 um2
static IR drop VDD / VSS                        <= 3%                0.122% / 0.103%
power, workload                                 \-                   39.33 mW
DRC                                             0                    0, 590 rules
LVS, antenna                                    \-                   pass, 0 nets
detect_cycles, overhead                         detect_cycles -      222,150, 5,483
                                                650000 / lanes <=    (222,150 - 216,667)
                                                7,500
lanes, sample drops in the workload             3 to 6, 0            3, 0
coverage, lines / branches                      90%                  98.4% / 98.0%
mutants, all / control                          26 of 30, 14 of 20   29 of 30, 17 of 20
gate-level simulation                           \-                   24 of 24 runs
=============================================== ==================== ===============================

Slacks are in ns, from sign-off, except the moved pins', which come from
``make reset-pins-report`` on the development build of the same database
with that build's sign-off SPEF. Under the release bars the DRC ran 590 of the
kit's rules (sign-off notes that the kit's extra rules were not run for a
release of over 10,000 cells, and that density was not checked). The
development sign-off of the same ECO database ran all 862 rules and found
nothing.

The own checks on the ECO database passed: clock tree and hold-share reports
at every corner in both modes, the scan flush through all 36 chains, the
four-state reset check on the resynthesized and the ECO netlists, the
outline report and the views check. The same checks, the views check aside,
passed on the release 1.0 database.

Views
-----

``make views`` wrote the hand-off views of the ECO database into
build/views. The last column compares them with the views of the release 1.0
database.

============================== ================================ ==================== =========================
View                           File in build/views              Size (bytes)         Change from release 1.0
============================== ================================ ==================== =========================
layout                         sextans_ssb.gds                  60,727,852           three nets rerouted
abstract with antenna figures  sextans_ssb.lef                  66,012               none (committed in
                                                                                     views/)
timing models                  sextans_ssb_MODE_CORNER.lib,     105,977 to 136,013   none (committed in
                               func and shift, slow / typ /                          views/)
                               fast
scan-inserted netlist          sextans_ssb.v                    10,188,360           two reset pins moved
scan chains and test setup     sextans_ssb_scan.json            389,579              none
parasitics, slow / typ / fast  sextans_ssb_CORNER.spef          52,926,189 (typ      three nets
                                                                52,926,186)
constraints, func / shift      sextans_ssb_func.sdc,            142,139 / 57,510     none
                               sextans_ssb_shift.sdc
hold and clock reports         reports/hold_MODE_CORNER.rpt,    951 to 1,996 each    the same apart from the
                               reports/clock_MODE_CORNER.rpt                         file paths that they name
============================== ================================ ==================== =========================

Not run
-------

The time stamp unit bench and the CI steps are not part of ``make signoff``.
CI passed 9 of 9 steps on commit 3eb1b58 in a clean clone with an empty HOME
(14 min 38 s), including the unit bench on the patched copy and ``signoff run
--only lock,design,bench,mutants,coverage`` of the ECO configuration. It
passed 9 of 9 again at 70bf230, which adds only documents.

Open or weak
------------

- A core reset during which ts_clk is stopped, followed by a detect pass
  before ts_clk runs again, can take the stamp of the last request before
  the reset. The integration notes rule it out by a condition on ts_clk.
  runs/eco_core_reset.rst gives the probes that showed it, and the stale
  stamp for a request four core_clk cycles after a 2 ns core reset with
  ts_clk running, which cannot come so early at the ports.
- The testbench phase covers one stop length (1.5 us) and one restart phase,
  and does not check the stamp's time valid flag.
- Everything open or weak in release 1.0 (runs/release_1_0.rst), except the
  fixed fault.
