Release 3.2
===========

Release 3.2 is release 3.1's RTL and constraints laid out again from the
clock tree stage on, with the clock tree steps of 41e1795, so that core_clk
meets the requirements' insertion delay and skew targets, which release 3.1
missed. Synthesis, floorplan and placement ran again with release 3.1's
files and the new clock wire values, which no stage before the tree times,
since clocks are ideal there; synthesis gave the same 50,815 cells. The
views check's tolerance miss is mended in the check.

Release 3.1's clock tree
------------------------

On release 3.1's database, at the slow corner on sign-off's parasitics,
core_clk's flops spanned 2.119 to 2.719 ns. Grouped by the clock gate above
them (131 groups, the ungated register tree as one), the routed arrivals
were compared with the placement estimate on which the flow had balanced the
tree:

.. code-block:: text

   routed minus estimate, mean arrival of each group
   clock wires estimated with the Metal4 and Metal5 layer values:  mean +0.284 ns, sd 0.091 ns, 0.166 to 0.543 ns
   clock wires at 1.0 ohm/um, 0.151 fF/um x 1.12:                  mean +0.129 ns, sd 0.078 ns
   clock wires at 1.5 ohm/um:                                      mean +0.054 ns, sd 0.073 ns
   clock wires at 2.21 ohm/um (total R over routed length):        mean -0.058 ns, sd 0.068 ns
   clock wires at 3.0 ohm/um:                                      mean -0.183 ns, sd 0.067 ns

The 606 extracted clock nets (66,303 um, 39% on Metal5, 32% on Metal4, 18%
on Metal3, 11% on Metal2) hold 0.151 fF/um before the slow corner's scaling
of 1.12. A least-squares fit of each net's resistance to its length on each
layer and its pin count gives 0.66 ohm/um on Metal4, 0.83 ohm/um on Metal5
and about 49 ohm for each pin, the via stack down to the cell. The layer
values that the flow had used (0.63 and 0.68 ohm/um, 0.17 and 0.09 fF/um)
leave out those vias and half of Metal5's capacitance. Branches whose delay
sat in wires grew most in routing, and branches whose delay sat in delay
cells least, so the balance on the estimate came apart. The ungated register
tree, which spans the die, also spread 0.31 ns on its own and held the
earliest sinks.

Mends (41e1795)
---------------

- Clock wires in the placement estimate take 1.8 ohm/um, which puts the
  mean of the groups' routed minus estimated arrival at about zero, and the
  extracted 0.151 fF/um scaled per corner (1.69e-4 pF/um slow, 1.33e-4
  fast).
- Inside each group, each leaf net that ends 0.1 ns or more before the
  group's latest leaf gets a delay cell at its buffer's input, or at each
  early flop where the net also drives tree cells. The goal stays fixed
  during the rounds: a first draft that followed the moving latest leaf
  padded nearly every leaf (947 cells when it was stopped).
- Gates whose flops end after 2.25 ns on the fitted estimate hang up to
  three levels higher, and the domains are matched without a routing
  allowance.

The first draft added 39 leaf delay cells to core_clk and 70 to rx_clk,
and set the core_clk target at 2.342 ns on the fitted estimate.

Views check (5a3c57b)
---------------------

make check-views read each model's clock-to-output at the external load of
20 fF alone. A timer adds the output pin's own capacitance, which the
models give (up to 15.7 fF on pkt_out_data), to that load. With it, release
3.1's models match the database timed alone within 0.10% (fast), 0.06%
(typ) and 0.05% (slow), against -1.86%, -2.16% and -2.36% without it; the
2% misses of releases 2.0 to 3.1 came from the check. Its bad case, a fast
model written with the slow corner loaded (+145.5%), still fails.

Runs
----

All on 14 threads. The drafts started from the placement of 41e1795's run;
ba111ab ran synthesis and placement again with its settings, whose one
change, the setup skew, no stage before the tree reads.

.. code-block:: text

   41e1795  final      core_clk 2.164 to 2.592 ns func, 2.605 ns shift (flow extraction, slow)
                       shift-mode means: core_clk 2.359, rx_clk 2.374, pkt_clk 2.151, ts_clk 2.345 ns (0.223 apart)
                       slow setup +0.200 ns at 122.88 MHz, fast hold +0.057 ns
   draft    cts        gate goal 2.20 ns, setup skew 0.1 ns: gates raised in name order filled the
                       nets above the sss_search store branch, target 2.677 ns; stopped
   draft    cts        the same, deepest branch raised first: 31 levels raised loaded the upper
                       tree, target about 2.39 ns against 2.342 ns; stopped
   ba111ab  eco1       setup skew 0.1 ns, pkt_clk matched 0.14 ns later, clock wires buffered
                       before matching: core_clk 2.647 ns func, 2.681 ns shift, means 0.063 ns apart;
                       stopped, and c7b49e2 returns to 41e1795's steps

In ba111ab's tree the legalization after the last delay cells moved
core_clk's latest flop from 2.413 to 2.590 ns on the estimate (2.466 to
about 2.60 ns in 41e1795's tree), and the latest routed sink,
u_accumulator.g_sum[6].im_value[10], ended 0.29 ns above the domain's mean.
Release 3.2 is therefore 41e1795's layout, whose views were committed at
42c9f79.

Release run
-----------

In the build folder of commit 42c9f79, whose every stage had been built from
that commit's files (41e1795's flow files, which c7b49e2 restores after
ba111ab), `make signoff SIGNOFF_FLAGS=--release` gave:

.. code-block:: text

   SIGNOFF PASS sextans_ssb: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS sextans_ssb_122m88: 31 passed; not applicable: frozen, levels, faults
   reset bench, synthesized and final netlists: all runs passed (14 each)
   PASS hold-buffer share 1.49%, limit 8%
   check_views: 0 failures
   x_check: 0 failures
   FAIL core_clk insertion delay 2.605 ns, budget 2.6 ns                   (shift, slow)
   FAIL domain mean insertion delays matched within 0.223 ns (core_clk 2.359, rx_clk 2.374,
        pkt_clk 2.151, ts_clk 2.345), limit 0.2 ns                         (shift, slow)
   own checks failed: clock-report
   check_views failed the dropped pin and the fast model timed with the slow corner loaded, as it must
   x_check failed both reset values of release 1.1, as it must

The record check passed against runs/signoff.csv of release 3.1, which was
not renewed. The two clock report misses are the plan's budgets; every
requirements limit in the report passes (core_clk 2.592 ns func, 2.605 ns
shift against 2.7 ns, skew 0.453 ns against 0.6 ns, crossing flops 0.309
and 0.330 ns against 0.6 ns). They stand in signoff/pending, which was
empty when the release run read it. No clean clone of 42c9f79 was rebuilt.

Before and after
----------------

Sign-off figures, slow corner unless named; the clock figures are the
project's clock report on sign-off's parasitics.

========================================= ================= ================= ================= =================
Figure                                    3.1 at 115.2 MHz  3.1 at 122.88 MHz 3.2 at 115.2 MHz  3.2 at 122.88 MHz
========================================= ================= ================= ================= =================
setup func slow / typ / fast (ns)         +0.678 / +3.795   +0.152 / +3.269   +0.726 / +3.718   +0.200 / +3.192
                                          / +5.459          / +4.933          / +5.362          / +4.836
setup shift slow / typ / fast (ns)        +6.369 / +7.058   the same          +6.475 / +7.115   the same
                                          / +7.447                            / +7.477
hold func slow / typ / fast (ns)          +0.232 / +0.139   the same          +0.241 / +0.132   the same
                                          / +0.057                            / +0.057
power on the workload, typical (mW)       15.74             16.45             15.77             16.48
clock tree power, typical (mW)            7.05              7.44              7.09              7.47
placed cells                              56,687            the same          56,742            the same
cell area (um2)                           987,456           the same          987,387           the same
core_clk insertion, func / shift (ns)     2.719 / 2.736     the same          2.592 / 2.605     the same
core_clk skew, all sinks (ns)             0.600             the same          0.453             the same
sign-off clock skew (ns)                  0.600             the same          0.488             the same
shift-mode domain means apart (ns)        0.117             the same          0.223             the same
IR drop, worst rail                       0.122%            0.130%            0.117%            0.124%
detect_cycles (3 lanes)                   222,150           222,150           222,150           222,150
========================================= ================= ================= ================= =================
