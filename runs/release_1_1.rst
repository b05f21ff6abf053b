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
configuration's frozen, faults, equiv, rebuilt and record checks all applied
and passed.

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
own checks 1.1,     about 720  with the views check's bad case
views bad case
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
(the two RESET_B connections), the GDS and the SPEF files. The scan file,
both SDC files, the LEF and the hold and clock reports are the same, the
reports apart from the file paths that they name.

Figures of the ECO database
---------------------------

=============================================== ===============================
Figure                                          Release 1.1
=============================================== ===============================
setup, func, slow / typ / fast                  +0.168 / +3.438 / +5.153
setup, shift, slow / typ / fast                 +6.139 / +6.928 / +7.377
hold, func, slow / typ / fast                   +0.196 / +0.125 / +0.060
hold, shift, slow / typ / fast                  +0.196 / +0.125 / +0.060
recovery / removal on the moved pins, func      +3.823 / +3.986 (slow),
                                                +5.726 / +2.305 (typ),
                                                +6.805 / +1.354 (fast)
hold buffers and delay cells                    1.10% (655 hold buffers)
frozen figures                                  0 cells added, removed, moved
                                                or resized, 3 nets rerouted
die                                             1857.12 x 1512.00 um,
                                                2,807,965 um2
cells, cell area                                55,436, 980,723 um2
static IR drop VDD / VSS                        0.122% / 0.103%
power, workload                                 39.33 mW
DRC                                             0, 590 rules
LVS, antenna                                    pass, 0 nets
detect_cycles, overhead                         222,150, 5,483
coverage, lines / branches                      98.4% / 98.0%
mutants, all / control                          29 of 30, 17 of 20
gate-level simulation                           24 of 24 runs
=============================================== ===============================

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

Not run
-------

The time stamp unit bench and the CI steps are not part of ``make signoff``.
CI passed 9 of 9 steps on commit 3eb1b58 in a clean clone with an empty HOME
(14 min 38 s), including the unit bench on the patched copy and ``signoff run
--only lock,design,bench,mutants,coverage`` of the ECO configuration.
