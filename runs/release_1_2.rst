Release 1.2
===========

Release 1.2 is commit abfaa32. It was built from a clean checkout of that
commit, with build/ empty, by ``make signoff SIGNOFF_FLAGS=--release`` on 8
threads. The run started at 21:23 and ended after 6,821 s (1 h 54 min) with
make's exit status 0. It rebuilt the release 1.0 database from RTL to GDS,
ran the release 1.1 rewire on it, applied the release 1.1 and 1.2 patches to
a second source copy and synthesized it, ran the reset value ECO on the
release 1.1 database, wrote the hand-off views of the release 1.2 database,
and then ran the sign-off of the three configurations under the release bars,
the project's own checks on the three databases, the timing report of the
changed flops and the bad cases of the views and register checks.

.. code-block:: text

   SIGNOFF PASS sextans_ssb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks passed
   SIGNOFF PASS sextans_ssb_eco: 32 passed; not applicable: rebuilt, levels
   own checks passed
   SIGNOFF PASS sextans_ssb_eco_1_2: 33 passed; not applicable: levels
   own checks passed
   check_views failed the dropped pin and the fast model timed with the slow corner loaded, as it must
   x_check failed the release 1.1 netlist on both reset values, as it must
   make exit 0 after 6821 s

The views now belong to the release 1.2 database, so only its configuration
lists them, and the rebuilt check of the release 1.0 and 1.1 configurations
has nothing to judge. The release 1.2 configuration's frozen, faults (each
old reset value fails the bench's core_reset run), equiv (the ECO netlist
against the patched RTL's synthesis, 7,841 of 7,841 registers), rebuilt (7 of
7) and record checks all applied and passed. Nothing is on the pending list.

The ECO
-------

The findings are in the design review (rows F2 and F3), and the model
figures, the ECO's form and its checks in runs/eco_reset_values.rst. ``make
eco12-source`` applies the release 1.1 patches and then
eco/reset_values_rtl.patch, eco/reset_values_model.patch and
eco/reset_values_bench.patch to a copy of the RTL, benches and reference
model in build/sextans_ssb_eco12/source, which ``make eco12-synth``
synthesizes. ``make register-changes`` finds the five flops whose reset value
differs, and ``make reset-value`` places an inverter pair around each on the
release 1.1 database. signoff/sextans_ssb_eco_1_2.toml includes the same
locked limits, judges the twice-patched copy and the release 1.2 database,
and sets the frozen figures as goals.

Stage times
-----------

=================== ========== ==========================================
Stage               Time (s)   Note
=================== ========== ==========================================
synth               33         0.5 GB
floorplan           10         0.5 GB
place_global        271        0.6 GB
place               106        0.8 GB
cts                 338        1.2 GB
groute              462        1.3 GB
route               780        4.3 GB
route_rc            14         0.6 GB
eco1                545        5.1 GB
eco                 289
finish              67
synth, 1.1 copy     35
reset_rewire        259        4.1 GB
synth, 1.2 copy     36
reset_value         278        4.2 GB
views               230        two sessions at a time
sign-off 1.0        about 580  DRC the longest check
own checks 1.0      about 330
sign-off 1.1        about 610
own checks 1.1      about 330
sign-off 1.2        about 620
own checks 1.2      about 420  with the views check
reports, bad cases  about 270
=================== ========== ==========================================

The sign-off and own-check times are read from the report files' times and
are rounded.

Reproducibility
---------------

The final databases of the release 1.0 flow, of the release 1.1 rewire and of
the release 1.2 ECO equal those of the development build of the same sources
byte for byte. Their GDS files differ from the development build's only in
the creation dates of the library and structure records. The release 1.0 and
1.1 sign-off figures equal those of the release 1.1 run (runs/release_1_1.rst)
apart from the RTL simulation's run time, and the record check compared the figures of all three configurations with
runs/signoff.csv. A comparison of the NETS sections of the release 1.1 and
1.2 DEF files finds the 22 nets that the ECO record lists.

Figures of the release 1.2 database
-----------------------------------

The limits are the specification's and the ECO's goals. The hold-buffer
share, clock and outline figures come from the project's own reports on the
release 1.2 database with sign-off's SPEF of each corner.

=============================================== ==================== ===============================
Figure                                          Limit                Release 1.2
=============================================== ==================== ===============================
setup, func, slow / typ / fast                  >= 0                 +0.168 / +3.438 / +5.153
setup, shift, slow / typ / fast                 >= 0                 +6.139 / +6.928 / +7.377
hold, func, slow / typ / fast                   >= 0                 +0.196 / +0.125 / +0.060
hold, shift, slow / typ / fast                  >= 0                 +0.196 / +0.125 / +0.060
recovery and removal, func, slow / typ / fast   >= 0                 +1.659 / +4.427 / +5.980 and
                                                                     +0.836 / +0.488 / +0.302
changed flops, worst of five, func,             >= 0                 setup +3.582 / +5.549 / +6.666,
slow / typ / fast                                                    hold +0.077 (fast), recovery
                                                                     +2.752, removal +1.485 (fast)
slew, capacitance, fanout (8, clocks too)       Liberty and SDC      no pin over, every mode and
                                                                     corner
hold buffers and delay cells                    < 8% of cell area    1.10% (655 hold buffers, 6
                                                                     other delay cells)
skew per domain, SRAM pins included             <= 0.6 ns            0.463 ns (core_clk, slow)
skew at the core_clk and pkt_clk crossing flops <= 0.6 ns            0.259 ns (slow)
insertion delay                                 <= 2.7 ns            2.469 ns (core_clk, slow,
                                                                     shift)
domains matched for shift mode                  <= 0.2 ns            0.187 ns (slow), 0.124 (typ),
                                                                     0.087 (fast)
aspect ratio                                    <= 1.6               die 1.228
frozen figures                                  10, 0, 0, 0 cells,   10 cells added, none removed,
                                                <= 22 nets           moved or resized, 22 nets
                                                                     rerouted
reset values read after every reset             0x0000000a and       both, on the resynthesis and
                                                0x00030103           the ECO netlist
die                                             <= 2,810,000 um2     1857.12 x 1512.00 um,
                                                (goal)               2,807,965 um2
logic cells at synthesis, cells, cell area      about 33,000         39,640 (buffers and ties
                                                instances            aside), 55,446 placed,
                                                (estimate)           980,796 um2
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

Slacks are in ns, from sign-off, except the changed flops', which come from
``make reset-value-report`` in the same run. Under the release bars the DRC
ran 590 of the kit's rules (sign-off notes that the kit's extra rules were not
run for a release of over 10,000 cells, and that density was not checked).
The development sign-off of the same database ran all 862 rules and found
nothing.

The own checks on the release 1.2 database passed: clock tree and hold-share
reports at every corner in both modes, the scan flush through all 36 chains,
the four-state reset check on the resynthesized and the ECO netlists with
both registers read at their reset values after every reset (20 reads), the
outline report and the views check. The same checks, the views check and the
register reads aside, passed on the release 1.0 and 1.1 databases.

Views
-----

``make views`` wrote the hand-off views of the release 1.2 database into
build/views. The LEF, the six Liberty models, the scan chain file and both
SDC files equal those of release 1.1. The GDS (60,733,064 bytes), the
netlist (10,189,979 bytes) and the SPEF files (52,932,322 bytes at slow and
fast, 52,932,319 at typical) hold the ten inverters and the 22 rerouted nets.

Not run
-------

The time stamp unit bench, ``make known-misses`` and the CI steps are not
part of ``make signoff``. CI passed 11 of 11 steps on commit 83bdb2f, which
has the same flow, patches and configurations, and on 8bae3b8, in a clean
clone with an empty HOME (about 10 min each), including ``signoff run --only
lock,design,bench,mutants,coverage`` of the release 1.2 configuration. ``make
known-misses`` passed on the development build: release 1.0's fault fails on
the frozen RTL and passes on the release 1.1 copy, and both time stamp cases
outside the integration conditions fail on the release 1.1 and 1.2 copies.

Open or weak
------------

- The two time stamp cases above stay as listed misses. The integration
  notes rule them out (ts_clk must run for 300 ns after core_rst_n falls,
  and a pass needs a full reference load after a core reset). On the first
  case release 1.0 gives a fresh stamp 5 ticks later than the stamp rule, a
  window that the specification does not cover. When such a stamp arrives
  before its derived edge, the unit bench's stamp check prints an expected
  tick that means nothing, and its model-edge check fails as a side effect.
- The reset values rest on the reference model's figures at the reset
  period. The RTL runs from reset only at the workload's period.
- Everything open or weak in release 1.1 (runs/release_1_1.rst) that the list
  above does not replace.
