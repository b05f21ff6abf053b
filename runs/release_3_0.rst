Release 3.0
===========

Release 3.0 is release 2.0 with a 122.88 MHz speed grade: one database and
one set of views, signed off with core_clk at 115.2 MHz
(signoff/sextans_ssb.toml) and at 122.88 MHz
(signoff/sextans_ssb_122m88.toml), at commit 615c695.

Release run
-----------

A first release run, from a clean clone of 515562a with an empty build
folder, rebuilt the layout with stage reports equal to the development
build's (route and final reports byte for byte), and stopped after 4,496 s
in ``make views``: the clock report of func mode at the slow corner, which
the views also write, judged rx_clk's insertion (2.638 ns) and core_clk's
skew (0.503 ns) against the plan's budgets of 2.6 and 0.5 ns and failed its
stage, so sign-off never ran. Commit 615c695 lets the view reports keep
their verdicts without failing the stage. The own checks still judge them.

From a clean clone of commit 615c695, with an empty build folder,
`make signoff SIGNOFF_FLAGS=--release` rebuilt the design from RTL to GDS,
wrote the hand-off views, ran sign-off at both grades side by side with the
release bars, then the project's own checks and the bad cases of the views
and register checks:

.. code-block:: text

   SIGNOFF PASS sextans_ssb: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS sextans_ssb_122m88: 31 passed; not applicable: frozen, levels, faults
   own checks failed: clock-report check-views
   check_views failed the dropped pin and the fast model timed with the slow corner loaded, as it must
   x_check failed both reset values of release 1.1, as it must
   make exit 2 after 5545 s

The committed views equalled the rebuilt ones (rebuilt) and the figures
agreed with runs/signoff.csv (record) in both configurations. Under the
release bars the DRC deck ran its 590 base rules, and density was not
checked. The sign-off figures equal the development build's (power 15.426
and 16.123 mW, setup +0.689 and +0.163 ns, hold +0.050 ns, die 2,807,965
um2). The two own checks failed as on the development build, with the same
figures:

.. code-block:: text

   FAIL core_clk skew among all sinks 0.503 ns, budget 0.5 ns
   FAIL rx_clk insertion delay 2.653 ns, budget 2.6 ns
   FAIL func slow_1p08V_125C pkt_out_data clock-to-output within 2% of the database timed alone: view 3.161 ns, database 3.202 ns at 20 fF, largest difference -3.6% at pkt_out_data[3] cell_rise

Every limit of the clock trees holds. Both misses are listed as open in the
README; make exits 2 because of them.

Development build
-----------------

The development build of the same design and flow (RTL of be68088, flow of
1e28574, 8 threads) ran from synthesis to GDS in about 80 minutes, with the
stage reports:

.. code-block:: text

   stage groute   slow setup WNS -0.107 ns TNS -1.553 ns, hold WNS 0.286 ns
   stage route    slow setup WNS 0.017 ns, fast hold WNS 0.021 ns
   eco1           before the ECO: slow setup -0.095 hold 0.207, fast setup 4.903 hold 0.015
                  after the ECO: slow setup 0.120 hold 0.213, fast setup 4.901 hold 0.051
   eco2           after the ECO: slow setup 0.163 hold 0.215, fast setup 4.899 hold 0.050
   stage final    standard cells 56068 (buffers and delay cells 9163), area 979457 um2
                  slow setup WNS 0.163 ns, fast hold WNS 0.050 ns

Its views were committed at 515562a, and sign-off with `--record` on it
gave:

.. code-block:: text

   SIGNOFF PASS sextans_ssb: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS sextans_ssb_122m88: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks on it (sign-off's parasitics) passed except two:
the clock report against the plan's budgets (rx_clk insertion 2.638 and 2.653
ns against 2.6 ns, core_clk skew 0.503 ns against 0.5 ns, every limit kept)
and the views check's 2% tolerance on the functional models' pkt_out_data
clock-to-output (-2.7% to -3.6%).

Before and after
----------------

Sign-off figures, slow corner unless named. Release 2.0 at 122.88 MHz is its
final database timed at that grade on its own sign-off parasitics
(runs/speed_grade_timing.rst), not a sign-off run.

========================================= ================= ================= ================= =================
Figure                                    2.0 at 115.2 MHz  2.0 at 122.88 MHz 3.0 at 115.2 MHz  3.0 at 122.88 MHz
========================================= ================= ================= ================= =================
setup func slow / typ / fast (ns)         +0.086 / +3.325   -0.440 / +2.799   +0.689 / +3.746   +0.163 / +3.220
                                          / +5.112          / +4.586          / +5.425          / +4.899
setup shift slow / typ / fast (ns)        +7.043 / +7.431   +7.043 / +7.431   +7.025 / +7.420   +7.025 / +7.420
                                          / +7.648          / +7.648          / +7.641          / +7.641
hold func slow / typ / fast (ns)          +0.185 / +0.104   not timed         +0.215 / +0.130   +0.215 / +0.130
                                          / +0.054                            / +0.056          / +0.056
hold shift slow / typ / fast (ns)         +0.185 / +0.104   not timed         +0.215 / +0.129   +0.215 / +0.129
                                          / +0.046                            / +0.050          / +0.050
failing setup endpoints                   0                 228               0                 0
power on the workload, typical (mW)       15.45             not run           15.43             16.12
clock / sequential / combinational (mW)   6.84 / 5.56       not run           6.86 / 5.53       7.24 / 5.75
                                          / 2.80                              / 2.78            / 2.88
logic cells at synthesis                  38,080            the same          39,209            the same
placed cells                              54,647            the same          56,068            the same
cell area (um2)                           964,794           the same          979,457           the same
die (um)                                  1857.12 x 1500.66 the same          1857.12 x 1512.00 the same
die area (um2)                            2,786,906         the same          2,807,965         the same
hold-buffer share                         1.30%             the same          1.49%             the same
core_clk skew, SRAM pins included (ns)    0.579             the same          0.503             the same
insertion delay, worst domain (ns)        2.674             the same          2.653 (rx_clk)    the same
IR drop VDD / VSS                         0.069% / 0.147%   not run           0.087% / 0.139%   0.092% / 0.147%
detect_cycles (3 lanes)                   222,150           222,150           222,150           222,150
========================================= ================= ================= ================= =================

Power rises by 0.70 mW at 122.88 MHz, 0.38 in the clock tree and 0.22 in the
registers: the workload runs the same cycles in 6.3% less time. At 115.2 MHz
the 3.0 database draws 0.03 mW less than release 2.0, within the spread of
two layouts.
