Release 3.3
===========

Release 3.3 is release 3.2 with the sample FIFO's read-side reset mended,
laid out again from RTL. Two rx resets while core_clk was stopped left the
FIFO's read side with its old pointer, and stale FIFO words were taken as
samples.

Cause
-----

The read side learned of a write-side reset that a stopped core_clk had
missed from write_epoch, one bit that turned each time the write side left
reset. u_write_reset_sync had no reset and samples write_enable only on
core_clk edges, so while core_clk was stopped only the epoch carried the
news. After an even number of rx resets the bit had its old value, the read
side kept read_bin and read_gray while the write pointer restarted at 0, and
it drained (16 - read pointer) mod 16 stale words into the timeline. After
301 samples that is three words:

.. code-block:: text

   rx_reset_twice_core_clock_stopped, release 3.2 RTL, LANES 3, 115.2 MHz
   FAIL rx_reset_twice_core_clock_stopped: 2 rx resets, core_clk stopped: timeline unchanged until samples arrive read 0x01000130, expected 0x0100012d
   FAIL rx_reset_twice_core_clock_stopped: 4 rx resets, core_clk stopped: timeline unchanged until samples arrive read 0x01000130, expected 0x0100012d

With beam 0's first SSB open 12 samples before its end, the stale words
completed it, and a detect sent before any new sample reported beam 0 with
buffer valid 1 (word 1 0x02350024 with the bench's reference seed).

Mend
----

The write side raises read_reset_request with its own reset and lowers it
only once its synchronizer of the read side's state, which the write side's
reset clears, shows the read side in reset. The read side is in reset while
the synchronized request (read_reset_due) is high, and that stage returns
to the write side as the acknowledgement. A request cannot be lost or
cancelled by a second reset, because it falls only on an acknowledgement
sampled after the write side left its last reset. Until the acknowledgement
arrives, the write side takes the read pointer as 0 for its full flag, where
the read side's reset puts it. The epoch, its synchronizer and the
write_enable synchronizer are gone.

The time stamp handshake and the packet link were read for the same
pattern. The ts side of the snapshot handshake resets to 0 and then follows
the request level, so any number of ts resets leaves its acknowledgement
equal to the request. The packet link resets both ends from one core_clk
synchronizer and holds the core end until pkt_reset_seen, a level, shows a
pkt_clk edge has reset the pkt end. Neither counts resets by an edge or a
parity.

Tests
-----

Two runs were added to the reset bench (tests/resets). Both were run on the
release 3.2 RTL and on the mended RTL at LANES 3 and 6 and at both grades:

=========================================== ===================================== =========================
Test                                        Release 3.2 RTL                       Release 3.3 RTL
=========================================== ===================================== =========================
rx_reset_twice_core_clock_stopped           FAIL, 45 passed, 2 failed (2 and 4    PASS, 47 passed
                                            resets read 0x01000130)
rx_reset_twice_core_clock_stopped_detect    FAIL, 37 passed, 2 failed (beam 0     PASS, 39 passed
                                            buffer valid 1)
=========================================== ===================================== =========================

rx_reset_twice_core_clock_stopped runs two resets with core_clk stopped,
the same with core_clk running, then one, three and four with core_clk
stopped, each from a power-up reset. The detect case writes the arm
register once before it moves the PSS windows to index 10, since the
rotator holds a layout write while the index lies inside a window. The
other seven runs of the bench, rx_reset_core_clock_stopped among them, pass
unchanged.

Clock trees
-----------

A new run from RTL rebuilds the clock trees, so the same revision carries
four changes to the plan's clock tree steps (3a04a81), each from a report of
the drafts below:

- Raising a gate. Step 3 now raises a gate past a clock net that is full
  (fanout 8), up to three levels, where it used to stop. The sss_search
  store gate (2,512 flops) then ended its branch at 2.355 ns on the
  estimate, against 2.704 ns.
- SRAM clock pins. The first draft hung the reference SRAM's clock pin
  behind a leaf delay cell (sg13g2_buf_2 driving 0.158 pF at a 0.51 ns
  slew), and u_timestamp's flops on the same net ended at 2.88 to 3.04 ns.
  An SRAM pin is now hooked only to a leaf buffer whose parent net a clock
  buffer drives.
- Settling. The clock nets are buffered and the placement legalized and
  estimated again before the leaves are balanced and after each round of
  delay cells, so that a step measures the tree that the next one sees.
- pkt_clk. Its routed mean had fallen 0.22 ns below its estimate in
  release 3.2, so step 8 matches it 0.14 ns later than the other domains.

The second draft, without the settling step, was routed and rejected: on
the flow's extraction at the slow corner its core_clk sinks ran from 2.148
to 2.734 ns in shift mode, a skew of 0.586 ns, and the shift-mode means lay
0.205 ns apart. The release run's tree, on the same extraction, runs from
2.089 to 2.600 ns in functional mode and to 2.619 ns in shift mode, with
the shift-mode means within 0.099 ns (slow), 0.073 ns (typical) and 0.064
ns (fast). A third draft, with useful skew of 0.10 ns and a delay buffer at
each SRAM pin that led the flops, reached the clock tree stage only and
was not pursued (runs/runs.rst).

Release run
-----------

The build folder started empty and built every stage from the files of
72d5a94 (RTL of 498c776, flow files of 3a04a81), with 14 threads; its final
report and its views equalled those of the development build of 3a04a81,
whose views 72d5a94 commits. `make signoff SIGNOFF_FLAGS=--release` in it,
with signoff/pending empty, gave:

.. code-block:: text

   SIGNOFF PASS sextans_ssb: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS sextans_ssb_122m88: 31 passed; not applicable: frozen, levels, faults
   outline_report: 0 failures
   scan_flush: 0 failures
   x_check: 0 failures                                          (synthesized and final netlists)
   reset bench, synthesized and final netlists: all runs passed (18 each)
   PASS hold-buffer share 1.48%, limit 8%
   check_views: 0 failures
   FAIL core_clk insertion delay 2.600 ns, budget 2.6 ns        (func, slow)
   FAIL core_clk skew among all sinks 0.512 ns, budget 0.5 ns   (func and shift, slow)
   FAIL core_clk insertion delay 2.619 ns, budget 2.6 ns        (shift, slow)
   PASS domain mean insertion delays matched within 0.099 ns (core_clk 2.380, rx_clk 2.399,
        pkt_clk 2.300, ts_clk 2.333), limit 0.2 ns              (shift, slow)
   own checks failed: clock-report
   check_views failed the dropped pin and the fast model timed with the slow corner loaded, as it must
   x_check failed both reset values of release 1.1, as it must

The record check passed against runs/signoff.csv, which was not renewed.
The clock report's misses are the plan's budgets; every requirements limit
in it passes (core_clk 2.600 ns func and 2.619 ns shift against 2.7 ns,
skew 0.512 ns against 0.6 ns, crossing flops 0.343 and 0.457 ns against
0.6 ns). They stand in signoff/pending, which was empty when the release
run read it. CI on clean clones of 72d5a94 and of the record commit that
follows it, each with an empty HOME, passed 15 of 15 steps, the reset
bench on the RTL and on the synthesized netlist among them. No clean clone was built to GDS.

Before and after
----------------

Sign-off figures, slow corner unless named; the clock figures are the
project's clock report on sign-off's parasitics. 3.3's setup in shift mode
is the output setup, its smallest shift setup figure (register to register
+20.754 ns at the slow corner); 3.2's figures are copied from its record.

========================================= ================= ================= ================= =================
Figure                                    3.2 at 115.2 MHz  3.2 at 122.88 MHz 3.3 at 115.2 MHz  3.3 at 122.88 MHz
========================================= ================= ================= ================= =================
setup func slow / typ / fast (ns)         +0.726 / +3.718   +0.200 / +3.192   +0.688 / +3.806   +0.162 / +3.280
                                          / +5.362          / +4.836          / +5.418          / +4.896
setup shift slow / typ / fast (ns)        +6.475 / +7.115   the same          +6.090 / +6.903   the same
                                          / +7.477                            / +7.363
hold func slow / typ / fast (ns)          +0.241 / +0.132   the same          +0.219 / +0.126   the same
                                          / +0.057                            / +0.052
hold shift, fast (ns)                     +0.057            the same          +0.055            the same
power on the workload, typical (mW)       15.77             16.48             15.94             16.66
placed cells                              56,742            the same          56,546            the same
cell area (um2)                           987,387           the same          985,742           the same
core_clk insertion, func / shift (ns)     2.592 / 2.605     the same          2.600 / 2.619     the same
core_clk skew, all sinks (ns)             0.453             the same          0.512             the same
shift-mode domain means apart (ns)        0.223             the same          0.099             the same
crossing flops, core to pkt / back (ns)   0.309 / 0.330     the same          0.343 / 0.457     the same
IR drop, worst rail                       0.117%            0.124%            0.139%            0.146%
detect_cycles (3 lanes)                   222,150           222,150           222,150           222,150
========================================= ================= ================= ================= =================

The clock tree's share of the power was not split out for 3.3.

Not checked
-----------

- The two new tests were run on the release 3.2 RTL only, not on its
  netlists.
- The third clock tree draft (useful skew 0.10 ns, SRAM pin delay buffers)
  was not routed, so whether it would meet the plan's skew budget after
  routing is not known.
