Release 1.0
===========

Release 1.0 is commit ffed185. Its RTL was frozen at 9c14b62, once coverage
passed, and later RTL changes need a reason from a report, a review or a
failing test. It was built from a clean checkout of that commit, with build/
empty, by ``make signoff SIGNOFF_FLAGS=--release`` on 8 threads. The run
started at 05:32 and ended after 6,284 s (1 h 45 min) with make's exit
status 0. It rebuilt the design from RTL to GDS, wrote the
hand-off views, ran the whole sign-off under the release bars, then the
project's own checks and the views check's bad case.

.. code-block:: text

   SIGNOFF PASS sextans_ssb: 31 passed; not applicable: frozen, levels, faults
   own checks passed
   check_views failed the dropped pin and the fast model timed with the slow corner loaded, as it must
   make exit 0 after 6284 s

Stage times
-----------

============== ========== ==========================================
Stage          Time (s)   Peak memory or note
============== ========== ==========================================
synth          70         0.5 GB
floorplan      21         0.5 GB
place_global   523        0.6 GB
place          167        0.8 GB
cts            554        1.2 GB
groute         621        1.3 GB
route          1,265      4.3 GB
route_rc       20         0.6 GB
eco1           836        5.1 GB
eco            388        4.7 GB
finish         78         1.4 GB
views          284        two sessions at a time
sign-off       691        DRC the longest check
own checks     about 760  the rest of the 6,284 s, with the views
                          check's bad case
============== ========== ==========================================

The synthesized netlist, the scan chains, the placed, clock-tree, globally
routed, routed and final DEF files and the final database equal those of the
clean-checkout run of commit 89f7e19 (runs/signoff_clean.rst) byte for byte.
The GDS equals it record by record once the library and structure dates are
left out. The seven committed views equal the rebuilt ones (rebuilt: 7 of 7).

Checks
------

Every sign-off check that applies to the block passed: lock, rebuilt,
design, bench (12 runs), coverage, mutants, gate-level simulation on the
synthesized and final netlists, size, equivalence of the final and
synthesized netlists, rtl, structure, crossings, placement, macros, grid,
routing, antenna, power, IR drop, DRC, LVS, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions, goals (die area among them)
and record. Three did not apply: frozen (no frozen database is named), levels
(one level with no hardened block inside, so flat timing across a hierarchy
does not apply) and faults (no project fault is listed).

CI (``.ci/run``, which calls ``make ci``, in a clean clone with an empty
HOME) passed 7 of 7 steps at ffed185 and again at 1c74fd2, whose later bench
changes it covers.

Figures
-------

The layout is that of the clean-checkout run, so every layout and timing
figure repeats it. The bench moved by 10 cycles, because the case runs now
hold each detect header until the replies ahead of it are out. The limits are
the specification's. The hold-buffer share, clock and outline figures come
from the project's own reports (scripts/hold_report.tcl,
scripts/clock_report.tcl, scripts/outline_report.tcl) on the final database
with sign-off's SPEF of each corner, the utilization from the flow's reports,
and the rest from sign-off.

=============================================== ==================== ========================== ==========================
Figure                                          Limit                Release 1.0                Clean-checkout run
=============================================== ==================== ========================== ==========================
setup, func, slow / typ / fast                  >= 0                 +0.168 / +3.438 / +5.153   the same
setup, shift, slow / typ / fast                 >= 0                 +6.139 / +6.928 / +7.377   the same
hold, func, slow / typ / fast                   >= 0                 +0.196 / +0.125 / +0.060   the same
hold, shift, slow / typ / fast                  >= 0                 +0.196 / +0.125 / +0.060   the same
slew, capacitance, fanout (8, clocks too)       Liberty and SDC      no pin over, every mode    the same
                                                                     and corner
hold buffers and delay cells                    < 8% of cell area    1.10% (655 and 6 cells)    1.10%
skew per domain, SRAM pins included             <= 0.6 ns            0.463 ns (core_clk, slow), the same
                                                                     pkt 0.056, rx 0.223, ts
                                                                     0.050
skew core_clk / pkt_clk at the crossing flops   <= 0.6 ns, divider   0.259 ns (slow)            the same
                                                offset 0 to 0.35 ns
insertion delay                                 <= 2.7 ns            2.469 ns (core_clk, slow,  the same
                                                                     shift), 1.092 ns at fast
domains matched for shift mode                  <= 0.2 ns            0.187 ns (slow), 0.124     the same
                                                                     (typ), 0.087 (fast)
aspect ratio                                    <= 1.6               core 1.233 (1836.96 x      the same
                                                                     1489.32 um), die 1.228
die                                             <= 2,810,000 um2     1857.12 x 1512.00 um,      the same
                                                (goal)               2,807,965 um2
starting utilization                            56%                  55.90% at the floorplan,   60.97% routed
                                                                     60.97% routed
logic cells at synthesis, cells, cell area      about 33,000         39,645 (buffers and ties   the same
                                                instances            aside), 55,436 routed,
                                                (estimate)           980,723 um2
static IR drop VDD / VSS                        <= 3%                0.122% / 0.103%            the same
power, workload                                 \-                   39.33 mW                   the same
DRC                                             0                    0, 590 rules               0, 862 rules
LVS, antenna, routing                           \-                   pass, 0 opens, 0 shorts    the same
detect_cycles, overhead                         detect_cycles -      222,150, 5,483             222,160, 5,493
                                                650000 / lanes <=    (222,150 - 216,667)
                                                7,500
lanes, sample drops in the workload             3 to 6, 0            3, 0                       not recorded
coverage, lines / branches                      \-                   98.4% / 98.0%              the same
mutants, all / control                          \-                   29 of 30, 17 of 20         the same
=============================================== ==================== ========================== ==========================

Slacks are in ns, from sign-off, with 5% OCV and 3% clock uncertainty.
Under the release bars the DRC ran 590 of the kit's rules: sign-off notes
that the kit's extra rules were not run for a release of over 10,000 cells,
and that density was not checked. The clean
run's DRC ran all 862 rules on the same geometry and found nothing. The IR
drop is fed over every TopMetal2 strap of the block, so it shows the
partition's own grid only. The chip's bumps and its share of the drop are not
modelled.

The own checks passed: clock tree and hold-share reports at every corner in
both modes, the scan flush through all 36 chains, the four-state reset check
on the synthesized and final netlists, the outline report (die aspect ratio
1.228) and the views check. The views check's bad case failed as it must.

Views
-----

The LEF and the six Liberty models are also committed in views/, and
sign-off's rebuilt check compares them with the rebuilt ones on every whole
run. GDS, netlist and SPEF are not committed. In the report names MODE is
func or shift, and CORNER is slow, typ or fast.

====================================== ============== =============================
File in build/views                    Size (bytes)   Make target
====================================== ============== =============================
sextans_ssb.gds                        60,727,678     view-copies
sextans_ssb.lef                        66,012         view-abstract
sextans_ssb_func_slow_1p08V_125C.lib   136,013        view-lib-func-slow
sextans_ssb_func_typ_1p20V_25C.lib     136,008        view-lib-func-typ
sextans_ssb_func_fast_1p32V_m40C.lib   136,013        view-lib-func-fast
sextans_ssb_shift_slow_1p08V_125C.lib  105,982        view-lib-shift-slow
sextans_ssb_shift_typ_1p20V_25C.lib    105,977        view-lib-shift-typ
sextans_ssb_shift_fast_1p32V_m40C.lib  105,982        view-lib-shift-fast
sextans_ssb.v                          10,188,358     view-copies
sextans_ssb_scan.json                  389,579        view-scan
sextans_ssb_slow_1p08V_125C.spef       52,926,083     view-copies
sextans_ssb_typ_1p20V_25C.spef         52,926,080     view-copies
sextans_ssb_fast_1p32V_m40C.spef       52,926,083     view-copies
sextans_ssb_func.sdc                   142,139        view-sdc-func
sextans_ssb_shift.sdc                  57,510         view-sdc-shift
reports/hold_MODE_CORNER.rpt, 6 files  943 to 983     view-report-hold-MODE-CORNER
reports/clock_MODE_CORNER.rpt, 6 files 1,606 to 1,988 view-report-clock-MODE-CORNER
====================================== ============== =============================

pkt_out_data clock-to-output of the functional models, against the final
database timed at each corner alone: fast 1.139 ns (database 1.141), typical
1.687 ns (1.690), slow 2.668 ns (2.673), at 20 fF.

Not checked in this run
-----------------------

- A known fault of the frozen RTL, fixed in release 1.1
  (runs/eco_core_reset.rst), is not in the sign-off bench. A core reset that
  is asserted and released while core_clk is stopped and ts_clk runs, for
  1 us or more, leaves the time stamp handshake held in reset, and detect
  passes then hang until the next core reset released with core_clk running.
  ``make known-misses`` shows it and fails: the unit bench's case
  ``+core_reset_clock_stopped`` gives 119 passed, 4 failed (no stamp
  arrives). The testbench's core_reset run with the release 1.1 phase fails
  on it too. The release 1.0 integration notes required core_rst_n to be
  released only while core_clk runs.
- Density rules and the kit's extra DRC rules, as above. No metal or active
  fill for density has been added to the block.

Open or weak
------------

No sign-off check fails on these.

- The loop filter measures frequency modulo the SSB rate, which the
  specification states, and the integration notes say how to resolve it. The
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
  the first edge, as the interface document states. In release 1.0 it still
  took the third edge anywhere. The narrower check came after the release
  and passed the bench, coverage, mutants and gate-level simulation on both
  netlists (``signoff run --only lock,design,bench,coverage,mutants,gatesim``).
  All 24 stamps of the RTL runs and all 96 of each netlist's runs came from
  the second edge, so only the time stamp unit bench, whose case "toggle on a
  ts_clk edge" puts the toggle on an edge, takes the third. The 9.5 ns rest
  on the request path's 8 ns constraint, not on its routed delay.
- Hold margin at the fast corner is 0.060 ns, near the ECO's 0.05 ns target.
