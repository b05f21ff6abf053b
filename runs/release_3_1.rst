Release 3.1
===========

Release 3.1 is release 3.0 with the resets of the sample FIFO and the packet
link and the time stamp handshake mended. It is a new run from RTL, since
the mends add registers in four units and change the reset nets of the
FIFO's read side and of both link ends, which no metal-only change could
carry. The speed grades, ports, registers and cycle counts are release
3.0's.

Faults and mends
----------------

Each fault was shown by a top-level simulation of the release 3.0 RTL at
LANES 3 and 6 and at both grades. The reset bench (tests/resets) holds one
test for each, and every test fails on the release 3.0 RTL and passes on
the mended RTL of 0d2078f, on its synthesized netlist and, in the release
run, on the final netlist.

============================== ================================================================= ====================
Test                           On the release 3.0 RTL                                            Mended RTL
============================== ================================================================= ====================
core_reset_clock_stopped       ``timeline at index 850 after 850 samples read 0x01000000,        PASS
                               expected 0x01000352``
pkt_reset_clock_stopped        ``first word after the reset is a header first 0 data             PASS
                               0x00300003``, a stale status reply and words that change while
                               pkt_out_valid is 0
pkt_reset_clock_stopped_detect ``first word after the reset is a header first 0 data             PASS
                               0x00000000``, then stale status words
detect_mask_zero               ``gap 0: stamp tick ... tick 17, expected 19 to 20``, first       PASS
                               result 139 to 260 ns after the header against 399 ns at the
                               earliest, at every gap from 0 to 7 core_clk cycles
core_reset_drop                ``drop count 0, expected 1`` at all 12 offsets from 0.5 to 30 ns  PASS
rx_reset_core_clock_stopped    ``core_clk stopped: timeline unchanged until samples arrive read  PASS
                               0x0100038d, expected 0x01000385`` (8 stale FIFO words read)
core_reset_release_edge        PASS: first sample taken at the fifth rx_clk edge                 PASS, the same edge
============================== ================================================================= ====================

The last two tests were added for points that reading the RTL raised. An rx
reset through which core_clk is stopped leaves the FIFO's read side with its
old pointer, the same cause as the first fault. The first sample after a
core reset is the figure that the interface document now states.

Sample FIFO. The synchronizer that brought the write side's enable into
core_clk had no reset, so a core reset asserted and released while core_clk
was stopped never showed the read side the write side's reset, and the read
side stayed in reset for good. The read side now waits for a restarted flag
that the core reset clears on both sides together and the write side sets
once it has reopened. The write side also turns an epoch bit one rx_clk
cycle before it opens, and the read side resets again on a new epoch. The
drop count missed the sample offered at the fall of core_rst_n, because the
write side learnt of the reset two rx_clk edges late, and an rx reset could
change the count's enable inside an edge's capture window. The reset state
is now sampled at the edge that registers the sample and carried with it
through two stages, and one flop takes the drop decision. The drop count's
synchronizer takes the core reset alone, since it waited for the read side
before.

Packet link. The pkt_clk end was reset only on a pkt_clk edge and the core
end on core_clk, so a pkt reset with pkt_clk stopped reset the core end
alone, which then pushed the last word taken once more and popped an empty
transmit queue. The core end now leaves reset only after a pkt_clk edge has
reset the pkt end. A word is taken only while the port's ready is high, and
no word is loaded until the port is out of reset.

Time stamp. A pass end could leave before its pass's stamp arrived, and a
request that met one in flight was completed by the older acknowledgement.
A stamped pass's end now waits for its stamp, and such a request is issued
again after the older acknowledgement, which is then not taken as a stamp.

Checks on the mended RTL
------------------------

The sign-off bench (tb/, unchanged) passes at both grades, and so do the
clock gating bench and the time stamp unit bench. The two listed misses of
the time stamp unit bench still fail as listed. The reset state bench
passes on the 394 registers that the RTL now resets. Its list gives a
synchronizer stage its source's resets too, since after a reset of one
domain alone its value is the other domain's; the drop count's and the
epoch's synchronizers were otherwise unknown after a core reset alone from
power-up.

Sign-off's mutant run on the mended RTL caught 27 of 30 and 18 of 20. A new
survivor holds the pass end's wait for its stamp open ('!stamp_owed' stuck
at 1 in rtl/ssb_measure.sv). The renewed handshake then still gives the next
pass its own stamp, so the sign-off bench sees no difference. The reset
bench's detect_mask_zero kills it, with ``pass end of mask 0 no earlier
than its stamp: pass end 225.68 ns after the header, earliest 459.70 ns``.
The mutant that survived release 3.0's run, in the time stamp's holding
register, is not in this draw.

The first development flow of 0d2078f missed setup by 1.34 ns after
routing, at the new restart and epoch synchronizers: the constraints did
not yet bound them as asynchronous crossings, so they were timed within one
core_clk period, and repair stalled on them. 3f2978b adds them to the
FIFO's crossing bounds.

Development build and outline
-----------------------------

The second development flow (RTL of 0d2078f, constraints of 3f2978b, 8
threads) closed timing, with the final stage at +0.151 ns slow setup at
122.88 MHz and +0.056 ns fast hold, but at 56% starting utilization the
larger netlist took a 395th row: die 1857.12 x 1515.78 um, 2,814,985 um2,
over the specification's 2,810,000 um2 goal. 657390b starts the floorplan at
56.1%, which keeps 394 rows (56.04% utilized) and release 3.0's die, and runs
the flow on 14 threads. That build's stage reports:

.. code-block:: text

   stage floorplan  core 1836.96 x 1489.32 um, utilization 56.0%
   stage groute     slow setup WNS -0.112 ns TNS -3.123 ns, hold WNS 0.248 ns
   eco              after the ECO: slow setup 0.152 hold 0.232, fast setup 4.933 hold 0.057
   stage final      standard cells 56687 (buffers and delay cells 9413), area 987456 um2
                    slow setup WNS 0.152 ns, fast hold WNS 0.057 ns

Its views were committed at cdcd641.

Release run
-----------

In the build folder of commit cdcd641, whose every stage had been built from
that commit's files, `make signoff SIGNOFF_FLAGS=--release` passed every
sign-off check but record at both grades: power had moved 2.05% from the
release 3.0 figures (15.742 against 15.425 mW, 16.454 against 16.123 mW)
and the excepted endpoints from 400 to 404, with the two new synchronizers.
Sign-off with `--record` at each grade renewed runs/signoff.csv (30 passed,
record not applicable, at both grades), and sign-off with `--release` then
gave:

.. code-block:: text

   SIGNOFF PASS sextans_ssb: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS sextans_ssb_122m88: 31 passed; not applicable: frozen, levels, faults

The two `--release` runs ran side by side at commit 959d812, which adds the
renewed runs/signoff.csv to cdcd641 and changes no input of the build.

The project's own checks on the build:

.. code-block:: text

   reset bench, synthesized and final netlists: all runs passed (14 each)
   FAIL core_clk insertion delay 2.719 ns, limit 2.7 ns            (func, slow)
   FAIL core_clk insertion delay 2.736 ns, limit 2.7 ns            (shift, slow)
   FAIL core_clk skew among all sinks 0.600 ns, limit 0.6 ns       (func and shift, slow)
   FAIL func slow_1p08V_125C pkt_out_data clock-to-output within 2% of the database timed alone: view 3.782 ns, database 3.837 ns at 20 fF, largest difference -2.4% at pkt_out_data[29] cell_rise
   PASS hold-buffer share 1.62%, limit 8%
   own checks failed: clock-report check-views

The clock report's core_clk miss is a miss of the requirements' 2.7 ns
insertion and 0.6 ns skew targets, which sign-off's clocks check does not
judge the same way. The latest sink, u_correlator.lane_sample[13], lies 0.26
ns above the domain's mean of 2.456 ns. Release 3.1 is therefore signed off
by the sign-off command but not closed. A rerun from the clock tree stage
with a lower core_clk target is the next step. No clean clone of cdcd641
was rebuilt in this session.

Before and after
----------------

Sign-off figures, slow corner unless named.

========================================= ================= ================= ================= =================
Figure                                    3.0 at 115.2 MHz  3.0 at 122.88 MHz 3.1 at 115.2 MHz  3.1 at 122.88 MHz
========================================= ================= ================= ================= =================
setup func slow / typ / fast (ns)         +0.689 / +3.746   +0.163 / +3.220   +0.678 / +3.795   +0.152 / +3.269
                                          / +5.425          / +4.899          / +5.459          / +4.933
setup shift slow / typ / fast (ns)        +7.025 / +7.420   the same          +6.369 / +7.058   the same
                                          / +7.641                            / +7.447
hold func slow / typ / fast (ns)          +0.215 / +0.130   the same          +0.232 / +0.139   the same
                                          / +0.056                            / +0.057
power on the workload, typical (mW)       15.43             16.12             15.74             16.45
placed cells                              56,068            the same          56,687            the same
cell area (um2)                           979,457           the same          987,456           the same
die area (um2)                            2,807,965         the same          2,807,965         the same
hold-buffer share                         1.49%             the same          1.62%             the same
core_clk insertion, worst sink (ns)       2.568             the same          2.736 (shift)     the same
core_clk flops' spread (ns)               0.503             the same          0.600             the same
detect_cycles (3 lanes)                   222,150           222,150           222,150           222,150
========================================= ================= ================= ================= =================
