Design review
=============

The plan was reviewed against the requirements before design work started,
and a second set of cases was worked through it later. Each row gives the
failing case, its severity, the fix (or why there is none) and the test or
run that covers it. Bench runs are named by their plusargs (test=NAME, or
case=NAME for the runs that replay a generated case).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one lag per lane, each sequence needed ceil(64 / LANES) groups:
       66 PSS groups a beam at 3 lanes, so the pass took 227,743 cycles
       against a limit of 224,167 (116,287 against 115,833 at 6 lanes).
     - high
     - Pairs of (lag, sequence) in lag-major order with a per-lane
       reference delay of 0 to 2 cycles, ceil(192 / LANES) groups.
     - test=workload, FIGURE detect_cycles at the chosen LANES, and
       model/check_model.py, which counts the groups of a beam at LANES 3
       to 6
   * - R2
     - The SSS DFT started before tau was registered. With a timing error
       of 1 sample the true identity's sum falls from 127 to 81.5, and at 2
       samples it is level with wrong identities.
     - high
     - The DFT waits for tau and reads the SSS window from tau.
     - case=dft_offset (tau = 2 and 37), test=workload
   * - R3
     - An rx reset with one word in the FIFO sent the write pointer to 0,
       and the core side read 11 stale words. pkt_in_ready stayed high for
       a pkt edge or two into a core reset. A pkt reset in a reference load
       left the parser counting words of later packets.
     - high
     - Both ends of each crossing take a reset made of both domains'
       resets, the writer drops and counts samples until both are
       released, pkt_in_ready falls with either reset, and a pkt or core
       reset abandons the packets in progress.
     - test=core_reset, test=pkt_reset, test=rx_reset
   * - R4
     - Undefined SRAM contents reached the loop filter on a beam's first
       SSB, and a pass started too early read them into the peak and
       identity decisions.
     - high
     - Valid flag per beam: write instead of add while clear, no
       correlation or loop update, and a pass reports such a beam as not
       detected without reading it.
     - case=early_pass, gate-level runs from random starts, the
       four-state reset check
   * - R5
     - A loop update 15 to 20 cycles after the last SSS sample could meet
       a configuration write granted on a level idle, and idle seen 2
       cycles late let a write land on an SSB's first sample.
     - medium
     - Idle is a grant in the core domain, busy from 2 samples before an
       SSB until its loop update is written, and the rotator's idle
       includes the accumulator's. No pass starts while a write is granted
       or a load is open.
     - test=busy
   * - R6
     - A phase that stood still between SSBs made the loop lock at about
       140 times the true offset.
     - medium
     - Every beam's phase advances on every sample through one 8:1 select
       and a 24-bit adder in one cycle. The reported offset is the
       increment.
     - case=frequency (converged increments against the model)
   * - R7
     - An SRAM clock lead of 0.3 ns on top of 0.3 ns flop spread used the
       whole 0.6 ns skew budget, core-to-pkt skew with the divider offset
       reached 0.7 ns, and SRAM input hold was undercounted.
     - medium
     - SRAM lead 0.2 ns, two delay cells on each SRAM input, pkt_clk
       branch to the crossing flops about 0.175 ns early.
     - the skew, insertion and hold-share scripts on the clock-tree and
       routed databases (not yet run)
   * - R8
     - With forgetting factor 1 - 2^-4 a full-scale sample settles at
       46,336, which wrapped a 16-bit word.
     - medium
     - Saturation at +-32,767 with a count. k = 3 never saturates.
     - case=saturation (k = 4, full scale, count against the model)
   * - R9
     - A ts reset released inside a 100 ms 1PPS pulse made a false edge.
     - medium
     - The previous-level flop resets to 1, and time valid stays clear
       until the first true edge.
     - test=ts_reset
   * - R10
     - The 24-bit tick count wrapped 1.68 s after a missed 1PPS.
     - medium
     - The count saturates, and holdover is set at 10,000,000 ticks.
     - tests/timestamp unit bench, 93 checks (17 million ts_clk cycles
       do not fit the top-level bench)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - SS-RSRP and SS-SINR rise with the number of SSBs accumulated
       (buffer gain 1 after the first SSB, 8 when settled at k = 3), and
       nothing recorded that number.
     - medium
     - An 8-bit SSB count per beam, cleared with its valid flag and on a
       change of k, is sent in every result, so the receiver can scale
       the figures by the gain for that count.
     - test=workload, case=early_pass (SSB counts in results)
   * - S2
     - The loop sees one phase difference per period, so it cannot tell
       offsets 50 Hz apart at a 20 ms period: +40 Hz locks at -10 Hz.
     - medium
     - None in the block. The frequency is measured modulo the SSB rate,
       which the specification now states, and the integration notes ask
       the receiver to resolve the multiple. Open.
     - test=alias checks the alias as specified
   * - S3
     - A reset of one domain cleared, at an unrelated time, flops that
       feed running logic in another.
     - high
     - The other domain's reset is synchronized to the local clock for
       assertion as well as release at each crossing end.
     - test=pkt_reset, test=rx_reset, the crossings check of sign-off
   * - S4
     - After a core or pkt reset alone, the parser took the sender's next
       payload word as a header.
     - high
     - A first-word flag on each packet port. After a reset the parser
       discards words until a header, and a header in mid-packet ends the
       old packet as an error.
     - test=core_reset, test=framing
   * - S5
     - An rx reset lost samples and shifted every later SSB window, while
       the valid flags stayed set.
     - medium
     - The first word after a gap disarms the timeline, clears every valid
       flag and SSB count and sets timing lost, until the timeline is
       armed again.
     - test=rx_reset
   * - S6
     - A reference reload interrupted by a pkt reset left mixed references
       in use, or blocked detection for good.
     - medium
     - The loaded flag clears at the header of a reload and sets only
       after word 256. An interrupted load leaves it clear, and a new load
       is always possible.
     - test=pkt_reset, test=framing

Found after release 1.0
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A core reset asserted and released while core_clk is stopped for
       1 us or more and ts_clk runs left the time stamp handshake in link
       reset, because the core side's synchronizer of the time side's link
       flag never saw the flag fall. Every later detect pass waited for its
       time stamp and ended neither with results nor with a pass end.
     - high
     - Release 1.1 resets that synchronizer (u_timestamp.u_time_reset_sync)
       with the core domain's synchronized reset, by an ECO on the release
       1.0 layout that moves its two reset pins from a tie cell to the core
       reset tree. ts_clk must run for 300 ns after core_rst_n falls.
     - test=core_reset (phase with core_clk stopped, fails on the release
       1.0 RTL as the ECO sign-off's fault), the time stamp unit bench's
       case +core_reset_clock_stopped (``make known-misses``)
   * - F2
     - A detect pass from reset with only the reference loaded stored the
       SSS DFT bins with the reset shift adjustment of 0, which clamps every
       bin of a settled buffer, so the SSS search ran on signs alone. The
       adjustment of +8 that the integration notes asked for still clamped a
       quarter of the bins on 85% of settled beams. In the workload's
       conditions no PCI changed. Below them (-20 to -12 dB), 12 of 256
       beams reported another PCI at 0 than at +8, most of them beams that
       were not detected.
     - medium
     - Release 1.2 resets the adjustment to +10, the smallest value that
       clamps no bin of 512 settled beams in the workload's conditions, by
       an inverter pair around each of two flops on the release 1.1 layout.
     - test=core_reset (pass from reset without configuration writes,
       fails on the release 1.1 RTL as the 1.2 sign-off's fault), the
       four-state check's register read after each reset
   * - F3
     - The loop gain reset to 16, 2.34 times the gain that corrects a phase
       error in one step at the reset period of 20 ms. From reset, 22 of 256
       beams with offsets within the 25 Hz capture range were reported on
       an alias 50 Hz or more away after 24 SSBs.
     - medium
     - Release 1.2 resets the gain to 3 (0.44 of the one-step gain), which
       gave 0.51 Hz rms error after 24 SSBs and put no beam off the capture
       range, in the same ECO (three flops).
     - test=core_reset (the same pass from reset, and a second fault that
       restores the gain of 16), the four-state check's register read

Power plan review
-----------------

The power plan of release 2.0 (the section on power in the specification)
was worked through in the same way before its RTL was written: gate enable
setup against the gate's earlier clock, hold on gated branches, skew at the
crossing flops, shift mode through the gates, register writes and resets
while units are gated, and the predicted savings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The plan gated the pkt_clk port words on pkt_in_valid and
       pkt_out_ready. A valid flag behind such a gate never clears after a
       single-beat packet, and an output register that loads only when the
       sink is ready never fills for a sink that raises ready after valid,
       which deadlocks the result queue.
     - high
     - The gates hold only the data and first flag. The input word loads on
       a taken beat and the output word whenever a new word moves in (the
       output register empty or its beat taken); the valid and toggle flops
       stay ungated. The plan now says so.
     - tests/gating runs packet_port (single-beat packets answered once,
       a sink that raises ready after valid, ready toggling every cycle)
       and queue
   * - P2
     - The enable list left out register writes and commands. Writes are
       granted only while a unit is idle, when its datapath enables are low,
       so a clear of the SSB counts, a change of k or a write to rotator
       0x12 between samples would be lost.
     - high
     - Every gate in front of a register that a write or command changes
       has the unit's register request in its enable (configuration, count,
       state and index gates).
     - tests/gating run idle_registers (each write read back in the next
       packet, arm at 0x12 between trickled samples, clears by mask, change
       of k)
   * - P3
     - A gated branch takes 0.54 to 0.79 ns at the slow corner from the
       gate's CLK pin to its flops, more than the 0.2 ns the plan gave, and
       the plan had no insertion budget for it. A skew measure that counts
       the gate's CLK pin as a sink reads 0.74 ns plus the flop spread.
     - medium
     - Skew is measured between flop and SRAM clock pins, the gate's own
       setup check times its enable, and the insertion budget names the
       gated branch. The flow balances the ungated register tree against the
       gated branches after the tree is built.
     - scripts/clock_report.tcl (skew among flop and SRAM pins, insertion),
       sign-off clocks
   * - P4
     - A gate's delay grows by 2.18 from fast to slow, a buffer's by 1.87, so
       a gated branch balanced at slow arrives about 0.08 ns early at fast.
       A chain hop from a gated branch into an ungated one can need another
       delay cell, and the hold budget did not count these hops.
     - low
     - The hold budget names these hops, and the hold-buffer share is read
       after the tree.
     - scripts/hold_report.tcl (hold-buffer share at every corner)
   * - P5
     - The predicted 15 mW of the register gates did not follow from its
       own basis (2,620 flops give 11.7 mW of clock pins and 13.1 mW of
       tree share), the pkt_clk words were counted at the core_clk rate, and
       the 2 mW for the leaf buffers counted gated leaves at full rate.
     - low
     - The table gives a lower and an upper bound for the gates and 0.8 to
       1.2 mW for the leaf buffers. The lower bound alone reaches 27.3 mW.
     - the power estimates of the clock-tree netlist
       (runs/power_breakdown.rst) and sign-off power
   * - P6
     - A disabled SRAM with A_REN high costs 0.32 pJ a clock edge, 0.31 mW
       for the nine macros, where both enables low cost none.
     - low
     - The wrappers raise A_REN only with the macro enabled.
     - the SRAM rows of the power breakdown, the locked testbench
   * - P7
     - The worst path of release 1.2 (u_accumulator.read_beam to g_sum,
       +0.168 ns) launches on the ungated tree and captures behind a gate.
       Rebuilding both trees moves its skew by more than its slack.
     - low
     - The launch and capture pair stays among the tree targets; the flow
       balances the ungated register tree against the gated branches.
     - flow timing after the tree and sign-off setup at the slow corner
   * - P8
     - Keeping a hold condition on the D side of a pipeline operand adds a
       mux (0.21 to 0.23 ns at the slow corner), more than the worst slack.
     - low
     - The D side stays unconditional wherever the gate's enable is the
       exact load condition; a condition stays on the D side only behind a
       superset enable.
     - sign-off setup at the slow corner


Found in the release 2.0 layouts
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P9
     - The plan kept the deepest gated branch within 2.7 ns of insertion only
       if the tree builder did not raise the other branches. The builder
       pads every branch while the gates still stand at the centres of their
       sinks; once the gates moved beside their branches, the first complete
       layout carried 0.43 to 1.1 ns of padding on every core_clk branch and
       reached 3.005 ns at the slow corner. Removing the padding alone and
       matching the domains at their estimated means then left the shift
       mode means 0.209 ns apart on a trial layout, since the routed
       core_clk tree reads 0.17 ns later than its estimate and the compact
       domains hardly at all.
     - high
     - The flow removes the builder's padding, hangs the deepest gates
       higher in the tree, rebalances every branch to the latest one with
       delay cells at the gates' clock pins and centres the ungated tree
       below it, upsizes the buffers that drive gates, and matches the other
       domains 0.05 ns above the core_clk mean (the plan's section on the
       clock tree).
     - scripts/clock_report.tcl (make clock-report: insertion, skew,
       crossing flops and shift-mode means at every corner)

Speed grade review
------------------

The section on speed grades was worked through by a reviewer who had only
the requirements and the plan, with these cases: the release 2.0 worst path
at 8.138 ns with the prefetch, the prefetch with two samples of one beam 15
and 16 cycles apart, the loop filter update for the last SSS sample and the
one after it, the core/pkt crossing at 61.44 MHz with the divider offset at 0
and at 0.35 ns, hold at the fast corner in shift mode, the 115.2 MHz grade's
throughput with the added stages, and the clock tree, SRAM and clock gate
budgets. The prefetch order, the loop filter reads, the crossing arithmetic,
the clock and port table, the cycle counts, the sample intervals, the SRAM
inputs and the prefetch gate's enable came out clean.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The prefetch's gain could not be checked: the plan named neither the
       source of the correlation product nor the paths that stay, and the
       release 1.2 figure moved to 8.138 ns is -0.358 ns before the 0.23 to
       0.40 ns of skew that release 2.0 showed.
     - high
     - The plan names the product's register and gives the three remaining
       paths, with the measured slack of the add path after the clock tree.
     - sign-off timing at 122.88 MHz, and the class table of the 3.0
       database in runs/speed_grade_timing.rst
   * - S2
     - The plan gave two minimum intervals between takes (12 cycles in the
       section on sample ingress, the lookahead's eight in the prefetch
       argument). At 8 cycles a take would reload take_correlate under the
       previous take's fetches.
     - medium
     - The plan takes the 12-cycle minimum of the section on sample ingress
       at both grades, so a take lands on step 13 of the one before.
     - case=dft_offset with stall=30 at 8.68 and 8.138 ns. A copy of the RTL
       that fetches C_im and C_re on the wrong steps fails six of the twelve
       runs (test=alias with 7 errors), so the bench sees a misplaced fetch.
   * - S3
     - The loop engine's latency is not stated, so the rule that the new
       increment acts from the sample after next cannot be checked against
       the minimum take interval from the plan alone.
     - medium
     - None for 3.0: the loop engine and every cycle count are release
       2.0's, and at 122.88 MHz every interval between takes is at least as
       long in cycles. The latency stays underived in the plan.
     - test=alias and test=framing at both periods
   * - S4
     - The plan builds the pkt_clk branch to the crossing flops 0.175 ns
       early, but none of the rebalancing steps builds it, and step 6 delays
       the whole pkt_clk tree, which could take the crossing skew to 0.65 ns.
     - medium
     - None in the flow. The crossing skew is measured, not built.
     - make clock-report, crossing flops at every corner (release 2.0: 0.422
       and 0.462 ns against 0.6 ns)
   * - S5
     - The crossing text gave the divider offset's effect for pkt_clk to
       core_clk only. From core_clk to pkt_clk the offset delays the capture
       edge and gives time.
     - low
     - The plan gives setup and hold per direction at both offsets.
     - the constraints' 0.839 and 0.400 ns uncertainties, which cover every
       case of the table
   * - S6
     - Hold in shift mode at the fast corner was not derived: the delay
       cells' scaling to the fast corner, the cross-domain paths that shift
       mode times, and one hold-area figure on one base were missing.
     - medium
     - None in the plan; the figures are measured.
     - sign-off hold at every corner in both modes, the views' hold reports
       per mode and corner with the hold-buffer share
   * - S7
     - The detect pass budget has no term for accumulator stalls or the
       opening time stamp, so the worst case of a pass that meets several
       beams' windows is not derived.
     - high
     - None for 3.0, whose cycles are release 2.0's. The plan now says that
       the worst case is not derived. Listed as open.
     - test=workload, FIGURE detect_cycles at both periods (222,150)
   * - S8
     - The lane's bias load puts a 2:1 select behind the add, so the net
       gain (about 0.4 ns) left a thin margin that the plan did not state.
     - medium
     - The plan states the net gain and the measured slack after the clock
       tree (+0.133 ns).
     - sign-off timing at 122.88 MHz
   * - S9
     - The insertion budget named a branch with two levels below its gate,
       while the deepest is the sss_search store branch with five, which
       comes to 2.39 to 2.67 ns before the setup delays.
     - medium
     - The plan gives the budget from the routed database's deepest sink.
     - make clock-report, insertion at every corner
   * - S10
     - The skew budget took a 0.3 ns ungated spread where the plan gives
       0.42 ns, and left out the setup delays of up to 0.15 ns, so on the
       plan's own terms skew came to 0.67 to 0.70 ns.
     - medium
     - The plan gives the skew budget from the routed database's sinks.
     - make clock-report, skew at every corner, SRAM pins included
   * - S11
     - The SRAM read's 0.526 ns loss and its 0.182 ns slack left about 0.8
       ns of wire and skew unexplained.
     - low
     - The plan gives the measured skew of that path (0.206 ns).
     - sign-off timing at 122.88 MHz
   * - S12
     - The clock gate enable argument (six levels, more than 5 ns to spare)
       did not match the measured 0.885 ns worst, and the port-fed pkt_clk
       gates were not covered.
     - low
     - The plan names the register decodes as the worst enables and gives
       the port-fed gates' budget.
     - sign-off timing at both grades
   * - S13
     - The phase update's margin was asserted on a data-path estimate
       without the derate, and no one-cycle fallback was named.
     - high
     - The plan gives the measured slack after the clock tree (+0.131 ns)
       and names the fallback.
     - sign-off timing at 122.88 MHz
   * - S14
     - Synchronizer MTBF at 122.88 MHz is not addressed, and core_clk is
       exactly four times rx_clk there.
     - medium
     - None. The kit's Liberty gives no metastability data, so no MTBF is
       computed at either grade. Listed as open.
     - none
   * - S15
     - The grade difference was quoted as 0.542 ns without the change of
       uncertainty.
     - low
     - 0.526 ns on core_clk paths, 0.510 ns on the crossing.
     - the clock table
   * - S16
     - The correlation sums are 40 bits in the section on the accumulator
       and 34 bits in the prefetch.
     - low
     - The plan shows that 34 bits hold C exactly.
     - test=workload and the cases, whose results the model checks
   * - S17
     - Static IR drop at the faster grade's activity was not addressed.
     - low
     - None needed in the plan.
     - sign-off's ir check in the 122.88 MHz configuration, whose workload
       runs at 8.138 ns
