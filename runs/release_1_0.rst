Release 1.0
===========

Release 1.0 is commit ffed185. It was built from a clean checkout of that
commit, with build/ empty, by ``make signoff SIGNOFF_FLAGS=--release`` on 8
threads. The run started at 05:32 and ended after 6,284 s (1 h 45 min) with
make's exit status 0. It rebuilt the design from RTL to GDS, wrote the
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

Figures
-------

The layout is that of the clean-checkout run, so every layout and timing
figure repeats it. The bench moved by 10 cycles, because the case runs now
hold each detect header until the replies ahead of it are out.

=============================================== ========================== ==========================
Figure                                          Release 1.0                Clean-checkout run
=============================================== ========================== ==========================
setup, func, slow / typ / fast                  +0.168 / +3.438 / +5.153   the same
setup, shift, slow / typ / fast                 +6.139 / +6.928 / +7.377   the same
hold, func, slow / typ / fast                   +0.196 / +0.125 / +0.060   the same
hold, shift, slow / typ / fast                  +0.196 / +0.125 / +0.060   the same
hold buffers and delay cells                    1.10% (655 and 6 cells)    1.10%
die                                             1857.12 x 1512.00 um,      the same
                                                2,807,965 um2 (goal
                                                2,810,000)
cells, cell area                                55,436, 980,723 um2        the same
static IR drop VDD / VSS                        0.122% / 0.103%            the same
power, workload                                 39.33 mW                   the same
DRC                                             0, 590 rules               0, 862 rules
LVS, antenna, routing                           pass, 0 opens, 0 shorts    the same
detect_cycles, overhead                         222,150, 5,483             222,160, 5,493
coverage, lines / branches                      98.4% / 98.0%              the same
mutants, all / control                          29 of 30, 17 of 20         the same
=============================================== ========================== ==========================

Slacks are in ns, from sign-off. Under the release bars the DRC ran 590 of
the kit's rules: sign-off notes that the kit's extra rules were not run for
a release of over 10,000 cells, and that density was not checked. The clean
run's DRC ran all 862 rules on the same geometry and found nothing.

The own checks passed: clock tree and hold-share reports at every corner in
both modes, the scan flush through all 36 chains, the four-state reset check
on the synthesized and final netlists, the outline report (die aspect ratio
1.228) and the views check. The views check's bad case failed as it must.

Views
-----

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

- The known fault of the frozen RTL (a core reset released while core_clk
  is stopped) is not in the sign-off bench. ``make known-misses`` shows it
  and fails.
- Density rules and the kit's extra DRC rules, as above.
