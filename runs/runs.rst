Runs
====

Each row is one run of the flow on the full design. Setup figures are at the
slow corner (1.08 V, 125 C) in functional mode with 5% OCV and 3% clock
uncertainty, hold figures at the fast corner, both from the flow's own timing
after the stage named. Records of the runs that decided something are the
other files of this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - first synthesis, LANES 4 (runs/first_synthesis.rst)
     - f5449d0 to 4b415aa
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 772,671 before scan
   * - placement, LANES 3, 36 chains (runs/placement.rst)
     - 33c94ae
     - detailed placement
     - -0.164
     - -7.127
     - -0.199 (no clock tree)
     - \-
     - \-
     - 942,844
   * - clock tree, trunk buffers at the muxes, clocks on Metal4 and Metal5
       (runs/cts_insertion.rst)
     - 09b6077
     - clock tree, setup and hold repair
     - -0.006
     - -0.006
     - 0.049
     - \-
     - \-
     - 960,756
   * - global route as found, plus SRAM antenna diodes (runs/global_route.rst)
     - e02fee7
     - global route repair, stopped on one overflowed gcell
     - -0.457
     - -31.3
     - \-
     - 1
     - \-
     - \-
   * - global route, ripple carries (runs/global_route.rst)
     - e02fee7 and the stage's later fixes
     - global route
     - -0.556
     - -49.8
     - 0.031
     - 0
     - \-
     - 974,492
   * - global route, Han-Carlson carries (runs/global_route.rst,
       runs/prefix_adders.rst)
     - e644606
     - global route
     - -0.057
     - -0.651
     - 0.050
     - 0
     - \-
     - 972,729
   * - whole sign-off run (runs/signoff_first.rst)
     - 3a7c121
     - GDS, sign-off
     - +0.092
     - 0
     - -0.024
     - 0
     - see runs/signoff_first.rst
     - 972,821
   * - whole sign-off run, hold margin 0.2 ns at global route
       (runs/signoff_second.rst)
     - 6ab0827
     - GDS, sign-off
     - -0.382
     - -0.613
     - +0.003
     - 0
     - 0
     - 978,292
   * - routed database of the current flow, sign-off's timing
       (runs/post_route_eco.rst)
     - 706d698
     - GDS, sign-off timing and electrical only
     - -0.549
     - -1.11
     - +0.013
     - 0
     - 0
     - 978,979
   * - post-route ECO, two rounds, new nets without a wire estimate (runs/post_route_eco.rst)
     - 323b265
     - GDS, sign-off timing and electrical only
     - +0.142
     - 0
     - +0.059
     - 0
     - 0
     - 980,360
   * - make signoff from a clean checkout, two ECO rounds with wire estimates (runs/signoff_clean.rst)
     - 89f7e19
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.168
     - 0
     - +0.060
     - 0
     - 0
     - 980,723
   * - release 1.0, make signoff --release from a clean checkout (runs/release_1_0.rst)
     - ffed185
     - GDS, views, whole sign-off: SIGNOFF PASS
     - +0.168
     - 0
     - +0.060
     - 0
     - 0
     - 980,723
   * - release 1.1 ECO, reset rewire on the release 1.0 database, metal only
       (runs/eco_core_reset.rst)
     - 3eb1b58
     - rewire, GDS, views, ECO sign-off: SIGNOFF PASS
     - +0.168
     - 0
     - +0.060
     - 0
     - 0
     - 980,723
   * - release 1.1, make signoff --release from a clean checkout
       (runs/release_1_1.rst)
     - 3eb1b58
     - GDS, ECO, views, both sign-offs: SIGNOFF PASS
     - +0.168
     - 0
     - +0.060
     - 0
     - 0
     - 980,723
   * - release 1.2 ECO, reset values on the release 1.1 database, ten
       inverters on filler sites (runs/eco_reset_values.rst)
     - abfaa32
     - reset value ECO, GDS, views, 1.2 sign-off: SIGNOFF PASS
     - +0.168
     - 0
     - +0.060
     - 0
     - 0
     - 980,796
   * - release 1.2, make signoff --release from a clean checkout
       (runs/release_1_2.rst)
     - abfaa32
     - GDS, both ECOs, views, three sign-offs: SIGNOFF PASS
     - +0.168
     - 0
     - +0.060
     - 0
     - 0
     - 980,796
   * - release 2.0, clock gates, first build (runs/release_2_0.rst)
     - dcd214b
     - final, after two ECO rounds
     - 0.065
     - 0.000
     - 0.052
     - 0
     - \-
     - 968,095
   * - release 2.0, electrical fix in the ECO, gates moved beside their
       branches (runs/release_2_0.rst)
     - 417162a
     - final, sign-off PASS, clock report misses insertion
     - 0.084
     - 0.000
     - 0.049
     - 0
     - 0
     - 967,269
   * - release 2.0, core_clk tree rebuilt after the builder
       (runs/release_2_0.rst)
     - 6ab18b3
     - final, sign-off FAIL on one capacitance pin
     - 0.109
     - 0.000
     - 0.055
     - 0
     - 0
     - 964,608
   * - release 2.0, ECO with a 2% limit margin and a third round
       (runs/release_2_0.rst)
     - b15261d
     - final, sign-off PASS under the release bars from a clean checkout,
       own checks (release 2.0)
     - 0.086
     - 0.000
     - 0.054
     - 0
     - 0
     - 964,794
   * - 122.88 MHz, release 2.0 RTL, rebuffer strings stripped at global
       route (runs/speed_grade_timing.rst)
     - release 2.0 RTL with the flow of 1e28574
     - clock tree
     - -0.427
     - -35.301
     - 0.050
     - \-
     - \-
     - 949,838
   * - 122.88 MHz, accumulator prefetch and lane bias load
       (runs/speed_grade_timing.rst)
     - 1e28574
     - global route
     - -0.107
     - -1.553
     - 0.072
     - 0
     - \-
     - 975,959
   * - release 3.0, make signoff --release from a clean checkout
       (runs/release_3_0.rst)
     - 615c695
     - final, sign-off PASS at both grades, own checks miss the clock
       budgets and the views tolerance
     - 0.163
     - 0.000
     - 0.050
     - 0
     - 0
     - 979,457
   * - release 3.1 development build, reset mends, before the crossing
       bounds (runs/release_3_1.rst)
     - 0d2078f
     - route, stopped: the new synchronizers timed within one period
     - -1.290
     - -10.128
     - 0.020
     - 0
     - 0
     - 981,030
   * - release 3.1 development build, crossing bounds added
     - 3f2978b
     - final, die over its goal (395 rows at 56%)
     - 0.151
     - 0.000
     - 0.056
     - 0
     - 0
     - 983,927
   * - release 3.1, 56.1% utilization, 14 threads, make signoff --release
       in the build folder of its commit (runs/release_3_1.rst)
     - cdcd641
     - final, sign-off PASS at both grades after the record (959d812), own
       checks miss core_clk's insertion and skew and the views tolerance
     - 0.152
     - 0.000
     - 0.057
     - 0
     - 0
     - 987,456
   * - release 3.2: clock wires estimated at fitted values, leaves
       balanced, goal 2.25 ns; make signoff --release in the build folder
       of its commit (runs/release_3_2.rst)
     - 41e1795, released as 42c9f79
     - final, sign-off PASS at both grades; own clock report: core_clk
       2.605 ns in shift against the 2.6 ns budget, shift-mode means 0.223
       ns apart against 0.2
     - 0.200
     - 0.000
     - 0.057
     - 0
     - 0
     - 987,387
   * - gate goal 2.20 ns, setup skew 0.1 ns
     - draft of ba111ab
     - clock tree, stopped: more gates raised filled the nets above the
       sss_search store branch, target 2.677 ns
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - gate goal 2.20 ns, deepest branch raised first
     - draft of ba111ab
     - clock tree, stopped: 31 levels raised loaded the upper tree, target
       about 2.39 ns against 2.342 ns at the goal of 2.25 ns
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - setup skew 0.1 ns, pkt_clk matched 0.14 ns later, clock wires
       buffered before matching
     - ba111ab
     - first ECO round, stopped: core_clk 2.647 ns func and 2.681 ns shift,
       shift-mode means within 0.063 ns
     - 0.105
     - 0.000
     - 0.033
     - 0
     - 0
     - 987,358
   * - release 3.2's clock tree steps with gates raised past full nets and
       clock wires buffered before the leaves are balanced
     - draft of 3a04a81
     - clock tree, stopped: the reference SRAM's clock pin hung behind a
       leaf delay cell (0.158 pF, 0.51 ns slew), and u_timestamp's flops on
       that net ended at 2.88 to 3.04 ns on the estimate
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - the same with SRAM clock pins hooked only to buffers under a clock
       buffer, without the placement settled between leaf steps
     - draft of 3a04a81
     - detailed routing, rejected: core_clk 2.148 to 2.734 ns in shift at the
       slow corner on the flow's extraction, shift-mode means 0.205 ns apart,
       skew 0.586 ns
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
   * - release 3.3: mended sample FIFO reset (498c776), gates raised past
       full nets, SRAM clock pins under clock buffers, placement settled
       before each leaf step, pkt_clk matched 0.14 ns later; make signoff
       --release in the build folder of its commit (runs/release_3_3.rst)
     - 3a04a81, released as 72d5a94
     - final, sign-off PASS at both grades (see runs/release_3_3.rst); own
       clock report: core_clk 2.619 ns in shift against the 2.6 ns budget,
       skew 0.512 ns against the plan's 0.5
     - 0.162
     - 0.000
     - 0.052
     - 0
     - 0
     - 985,742
   * - useful skew 0.10 ns, a delay buffer at each SRAM clock pin that
       leads the flops by more than 0.05 ns over the target
     - draft after 3a04a81
     - clock tree: core_clk target 2.367 ns, flops 2.248 to 2.469 ns on the
       estimate, SRAM leads 0.12 to 0.243 ns, shift-mode means 2.344 to
       2.548 ns; not routed, and its build was lost when the machine was
       replaced
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

Closure by class
----------------

Each class of miss that sign-off found on the routed design, with its cause
and fix, and the figure before and after. "Before" is the first run that
showed the miss, "after" the clean-checkout run of commit 89f7e19
(runs/signoff_clean.rst).

.. list-table::
   :header-rows: 1

   * - Class
     - Cause
     - Fix
     - Before
     - After
   * - Setup after routing, slow corner
     - The flow extracted with the platform's 2 ohm vias and nominal
       capacitance, sign-off with 20 ohm per via cut and 1.12 times the
       capacitance at slow, so weak cells on long routed wires read 0.66 ns
       better in the flow than in sign-off
     - Post-route ECO in two rounds on an extraction taken as sign-off takes
       it, with a placement estimate beneath the SPEF for new nets
       (runs/post_route_eco.rst, 323b265 and 8b9ec43)
     - -0.549 ns (706d698, sign-off timing)
     - +0.168 ns
   * - Electrical, clock tree root fanout
     - The tree builder's ts_clk root drove 32 clusters against the Liberty
       fanout limit of 8
     - Tree nets over 8 loads split into strips after the tree is built
       (d1dd01c)
     - fanout 32 on clkbuf_0_ts_clock (3a7c121, runs/signoff_first.rst)
     - no pin over 8
   * - Electrical, slew and capacitance on routed wires
     - Hold and setup repair left weak drivers on long wires, and the flow's
       extraction read them light
     - repair_design with 20% margin after the last repair, and in each ECO
       round on the sign-off-like extraction
     - 10 slew and 1 capacitance pins (3a7c121), 6 and 5 (706d698)
     - 0 and 0
   * - Hold, fast corner
     - The routed skew between the pkt_clk and core_clk trees took up to
       0.12 ns of the hold slack that the repair at global route had
       estimated
     - 0.2 ns hold margin at global route (6ab0827), then hold repair with
       0.05 ns margin on the sign-off-like extraction in the ECO
     - -0.024 ns func, -0.005 ns shift (3a7c121)
     - +0.060 ns in both modes
   * - Antennas at the SRAM pins
     - The SRAMs' abstracts carry no antenna figures, so the router cannot
       judge wires into their pins, and after detailed routing three signal
       nets still broke the ratio on Metal3
     - An antenna diode beside each of the 690 driven SRAM pins before global
       routing (e5381d4), and up to three rounds of antenna repair after
       detailed routing and after each ECO
     - 3 nets, ratios 244.72 to 288.26 against 200 (3a7c121)
     - 0 nets
