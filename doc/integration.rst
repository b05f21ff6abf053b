Integration notes
=================

Sextans-SSB is delivered as a hardened partition with its own supply grid,
five clock inputs and four reset inputs. This page lists what the chip
around it must provide, and what the receiver of its packets must do with
them. Ports, packets and registers are in the interface document.

Release 3.3
-----------

Release 3.3 is release 3.2 with the sample FIFO's read-side reset mended,
laid out again from RTL. Its ports, registers, speed grades, modes and
cycle counts are release 3.2's. For the chip it differs in these ways:

- Any number of rx resets through which core_clk is stopped leave the block
  as one rx reset with the clocks running does. In release 3.2 an even
  number left the FIFO's read side with its old pointer, and up to 15 words
  written before the resets were taken as samples, so do not stop core_clk
  through more than one rx reset with a 3.2 partition.
- The clock insertion delays below are the release 3.3 figures. The four
  domains' means in shift mode now lie within 0.099 ns of each other at the
  slow corner (release 3.2: 0.223 ns).
- The timing models, abstract, netlist and SPEF are new. The die is
  unchanged.

Release 3.2
-----------

Release 3.2 is release 3.1's RTL, constraints and outline with the clock
trees built again. Its ports, registers, speed grades, modes, function and
cycle counts are release 3.1's. For the chip it differs in these ways:

- core_clk's latest sink was at 2.592 ns in functional mode at the slow
  corner, within the specification's 2.7 ns (release 3.1: 2.719 ns), and
  pkt_clk reached its flops about 0.2 ns earlier than core_clk on the mean.
- The timing models, abstract, netlist and SPEF are new. The die is
  unchanged.

Release 3.1
-----------

Release 3.1 is release 3.0 with its resets and the time stamp handshake
mended, laid out again from RTL. Its ports, registers, speed grades, modes
and cycle counts are release 3.0's. For the chip it differs in these ways:

- A core reset through which core_clk is stopped, a pkt reset through which
  pkt_clk is stopped and an rx reset through which core_clk is stopped leave
  the block as the same reset with the clocks running does. In release 3.0
  they did not, so do not rely on them with a 3.0 partition.
- A sample offered at the fall of core_rst_n is dropped and counted.
- A pass end waits for its pass's time stamp, so a detect with mask 0 ends
  about 0.4 us after its header, and a pass that follows it at once takes
  its own stamp.
- The die is release 3.0's, 1,857.12 x 1,512.00 um. On the workload at the
  typical corner, sign-off's power check gives 15.74 mW at 115.2 MHz and
  16.45 mW at 122.88 MHz.
- core_clk's latest sink was at 2.719 ns at the slow corner, 19 ps over the
  specification's 2.7 ns; release 3.2 brings it within.
- The timing models, abstract, netlist and SPEF are new.

Release 3.0
-----------

Release 3.0 is release 2.0 with a second speed grade: one database and one
set of views, signed off with core_clk at 115.2 MHz and at 122.88 MHz. The
function, ports, registers, modes and cycle counts are release 2.0's, so the
interface document is unchanged. For the chip it differs in these ways:

- You can clock core_clk at 122.88 MHz, four times the 30.72 MHz sample
  clock, with pkt_clk at 61.44 MHz, core_clk divided by 2 with the same
  0 to 0.35 ns divider offset. rx_clk, ts_clk and scan_clk do not change.
  At 122.88 MHz a sample arrives every 16 core_clk cycles instead of 15.
- Use sextans_ssb_func_122m88.sdc or sextans_ssb_func_115m2.sdc for the
  grade that your chip runs. The shift mode SDC and the Liberty models serve
  both grades.
- The die is 1,857.12 x 1,512.00 um (2,807,965 um2), 11.34 um taller than
  release 2.0's, since the 3.0 netlist is larger and the outline follows
  from it. The pins keep their sides and order.
- On the workload at the typical corner, sign-off's power check gives 15.43
  mW at 115.2 MHz and 16.12 mW at 122.88 MHz, against 15.45 mW for release
  2.0.
- The timing models, abstract, netlist and SPEF are new.

Release 2.0
-----------

Release 2.0 has release 1.2's function, ports, registers, clocks and modes,
so the interface document is unchanged. For the chip it differs in these
ways:

- It draws 15.45 mW on the workload at the typical corner by sign-off's
  power check, against 39.33 mW for release 1.2 (about 17.4 mW with the
  SRAMs at the 2.2 mW that their access counts give, which the check
  underrates), because most registers now sit behind clock gates and
  the clock tree's leaf buffers are smaller. The power of the detect pass
  and of the accumulation stretch differ more than before, since the gated
  units idle through most of the accumulation.
- The die is 1,857.12 x 1,500.66 um (2,786,906 um2) instead of 1,857.12 x
  1,512.00 um, since the gated netlist is smaller and the outline follows
  from it. The pins keep their sides and order, and the west and east pins
  move with the shorter edges.
- The timing models, abstract, netlist and SPEF were new, with new clock
  insertion delays, and the gates made the clock pins' load differ from
  release 1.2's models.

Hand-off views
--------------

``make views`` writes the hand-off views of the release 3.0 database into
build/views. The LEF abstract and the six Liberty models are also committed
in views/ (``make views-update`` copies them there), and sign-off checks that
the committed files equal the ones just built. Release 2.0 is a new layout
from RTL, so every view differs from release 1.2's. The section on release
2.0 below says what changed for the chip.

================================= ============================================= ===========================
File in build/views               Contents                                      Make target
================================= ============================================= ===========================
sextans_ssb.gds                   layout, as the finish stage streamed it       view-copies
sextans_ssb.lef                   abstract with antenna areas                   view-abstract
sextans_ssb_func_CORNER.lib       timing model of the functional mode           view-lib-func-CORNER
sextans_ssb_shift_CORNER.lib      timing model of shift mode                    view-lib-shift-CORNER
sextans_ssb.v                     scan-inserted netlist                         view-copies
sextans_ssb_scan.json             scan chains and test setup                    view-scan
sextans_ssb_CORNER.spef           parasitics of each corner                     view-copies
sextans_ssb_func_115m2.sdc        functional constraints at 115.2 MHz           view-sdc-func-115m2
sextans_ssb_func_122m88.sdc       functional constraints at 122.88 MHz          view-sdc-func-122m88
sextans_ssb_shift.sdc             shift constraints as the timer read them      view-sdc-shift
reports/hold_MODE_CORNER.rpt      hold slack and hold-buffer share              view-report-hold-MODE-CORNER
reports/clock_MODE_CORNER.rpt     insertion delay and skew of each domain       view-report-clock-MODE-CORNER
================================= ============================================= ===========================

In the Liberty and SPEF names CORNER is slow_1p08V_125C, typ_1p20V_25C or
fast_1p32V_m40C. In the report names and the make targets it is slow, typ or
fast, and MODE is func or shift. The slow SPEF has the extracted capacitance
scaled by 1.12 (maximum RC) and the fast one by 0.88 (minimum RC), as
sign-off extracts this kit. The scale is carried by the capacitance unit in
each file's header (``*C_UNIT 1.12 PF`` at slow, ``*C_UNIT 0.88 PF`` at fast),
so the three files hold the same numbers and differ only in that line. Make
sure that your extraction reader applies the unit.

Each Liberty model is written in a session that loads its corner alone, on
propagated clocks and that corner's SPEF. With several corners loaded, the
fast model would get the slow corner's clock-to-output and hide hold misses
at the top. The models are written from the mode's constraints without
set_driving_cell, so that no driver is counted into the arcs, and their
arcs carry no derate. Your top applies its own drivers and derates. The
clock inputs carry the partition's insertion delay as clock tree path arcs.
The shift models time scan_in and scan_out against scan_clk.

The abstract obstructs Metal1 to Metal5 over the whole die and TopMetal1 over
the grid, so the top can route over the partition only on TopMetal2, between
the supply straps. OpenROAD's abstract has no antenna values, so each signal
pin is given them from the final database and the kit's cell LEFs: the gate
area of the cells on its net (ANTENNAGATEAREA), the diffusion area of its
drivers and diodes (ANTENNADIFFAREA) and its wire area inside the partition
on each layer (ANTENNAPARTIALMETALAREA, vias left out). Your router can then
judge the antenna ratio of a net that crosses the edge.

The SDC files are written by the timer after it read the constraints with
all three corners loaded. They need no sign-off helper, and each port budget
refers to the register nearest the clock's mean arrival over the corners.
Take the functional SDC of the grade that your chip clocks the block at. The
two differ only in the core_clk and pkt_clk periods, their setup
uncertainties and the packet ports' budgets. The Liberty models serve both
grades, since their arcs do not depend on the period. They are written from
the 122.88 MHz constraints.

The scan file lists each of the 36 chains with its scan_in and scan_out
ports, the clock tree that it hangs on, its length and its flops in shift
order from scan_in, as traced through the final netlist. Its setup holds
test_mode, scan_en and the four resets at 1, and shifts on the rising edge of
scan_clk at 25 MHz.

Clocks
------

================ ================ =============================================
Clock            Frequency        Requirement at the partition pins
================ ================ =============================================
core_clk         115.2 or         from the chip PLL, or four times the 30.72
                 122.88 MHz       MHz sample clock
pkt_clk          57.6 or          core_clk divided by 2, rising edges aligned
                 61.44 MHz        with core_clk, at most 0.35 ns late
rx_clk           30.72 MHz        from the sample ingress block, any phase
ts_clk           10 MHz           from the GPS-disciplined oscillator, any phase
scan_clk         25 MHz           tester clock, used only with test_mode = 1
================ ================ =============================================

The paths between core_clk and pkt_clk are timed as synchronous paths with
the 0.35 ns divider offset added as inter-clock uncertainty. A divider that
puts pkt_clk earlier than core_clk, or more than 0.35 ns later, breaks those
paths. rx_clk and ts_clk cross into core_clk only through the partition's
own synchronizers.

Outside a reset, you can stop and restart core_clk together with pkt_clk,
and rx_clk, while no sample is offered, no packet moves and no pass runs.

Resets
------

Each domain has its own active-low reset. You can assert and release a
reset at any time, also while the domain's clock is stopped, with one
condition: ts_clk must run for at least 300 ns (three cycles) after
core_rst_n falls. The block releases a reset on the second edge of the
domain's clock. The interface document gives what a reset of each domain
alone does to the rest of the block. After a core or pkt reset alone, a
packet in progress is abandoned in both directions. A receiver of packets
must therefore drop a partly received packet when the next word with
pkt_out_first = 1 arrives, and a sender must start again with a header.

An rx reset empties the sample FIFO at both ends, also while core_clk is
stopped. The rx side raises a reset request with rx_rst_n and holds it until
it has seen, through a synchronizer, that the core side's read end is in
reset; the read end stays in reset for as long as it sees the request. Any
number of rx resets through which core_clk is stopped therefore leave the
block as one rx reset with the clocks running does: the read end resets at
the first core_clk edges after the clock starts, and no sample written
before an rx reset is taken after it.

Since release 1.1 you can release core_rst_n while core_clk is stopped. The
condition on ts_clk makes the time stamp's ts_clk side pass through its link
reset before the first detect pass after the core reset, which needs a
complete reference load first. If ts_clk is stopped over the whole core reset
and stays stopped until a detect pass starts, that pass can take the stamp
of the last pass before the reset.

Release 1.0 required core_rst_n to be released only while core_clk runs. A
core reset that was asserted and released while core_clk was stopped and
ts_clk ran, for more than a few ts_clk cycles, left the time stamp handshake
held in reset, and every detect pass then waited for its time stamp and sent
no result and no pass end until the next core reset released with core_clk
running. ``make known-misses`` shows the unit bench's case
``+core_reset_clock_stopped`` passing on the RTL, which carries the release
1.1 fix. It also runs the two cases that break the condition on ts_clk,
``+core_reset_short_request`` (a request four core_clk cycles after a 2 ns
core reset) and ``+core_reset_time_clock_stopped`` (ts_clk stopped through
the core reset). Both get the stamp of the request before the reset on
releases 1.1 to 3.3, and are listed as misses.

Using the results
-----------------

- SS-RSRP and SS-SINR are read from the coherent sums in the beam buffers.
  Their gain depends on the number of SSBs accumulated since the buffer was
  cleared, which each result carries as its SSB count. With forgetting shift
  k and count n, the signal gain of the buffer is
  G(n) = 2^k (1 - (1 - 2^-k)^n) (n for k = 0). Subtract 20 log10 G(n) from
  SS-RSRP in dB to compare beams with different counts. Noise adds
  incoherently, so SS-SINR gains the ratio of G(n)^2 to the noise power gain
  sum of (1 - 2^-k)^(2i) over i = 0 to n - 1.
- The loop filter compares SSBs one period apart, so it measures the
  frequency offset modulo the inverse of the period (50 Hz at 20 ms). A beam
  whose true offset is more than 25 Hz from its starting increment locks to
  an alias, for example +40 Hz to -10 Hz. You must resolve the multiple
  outside the block, for example by stepping the starting increments in
  50 Hz steps (109 units) and keeping the step with the highest SS-SINR.
- The SSS shift adjustment resets to +10 and the loop gain to 3, which
  suit the reference load's full 5-bit scale and the reset period of 20 ms,
  so a detect pass from reset needs no configuration write. Releases 1.0 and
  1.1 reset them to 0 and 16. An adjustment of 0 clamps every DFT bin of a
  settled buffer, and a gain of 16 at a 20 ms period puts beams near the
  edge of the capture range on a wrong alias. With those releases, write
  both after every core reset. If you load the reference below full scale,
  raise the adjustment by one for each halving. At another period, keep the
  gain near 0.44 of the one-step gain, which is inversely proportional to
  the period (see the specification).

Clock insertion delay
---------------------

Each clock port feeds a port buffer, the domain's clock mux and the domain's
own tree. Balance the chip's clock tree to the insertion delays below, from
the port to the sinks, in functional mode on the final layout with sign-off's
extraction. The core_clk figures include the nine SRAM clock pins, which are
clocked 0.21 to 0.27 ns ahead of the flops' mean at the slow corner.

========== ======================== ======================== ========================
Clock      Slow (min / mean / max)  Typical                  Fast
========== ======================== ======================== ========================
core_clk   2.089 / 2.361 / 2.600 ns 1.342 / 1.531 / 1.712 ns 0.923 / 1.057 / 1.219 ns
pkt_clk    2.231 / 2.277 / 2.335 ns 1.419 / 1.461 / 1.502 ns 0.963 / 0.998 / 1.029 ns
rx_clk     2.299 / 2.378 / 2.456 ns 1.491 / 1.535 / 1.576 ns 1.035 / 1.062 / 1.089 ns
ts_clk     2.287 / 2.310 / 2.375 ns 1.467 / 1.486 / 1.536 ns 1.005 / 1.024 / 1.064 ns
========== ======================== ======================== ========================

Every maximum is within the 2.7 ns that the specification allows; core_clk
reaches 2.619 ns in shift mode at the slow corner. pkt_clk must reach its
pin between 0 and 0.35 ns after core_clk. The two trees are built so that
their skew at the crossing flops, with that offset at its worst, stays
within 0.6 ns (0.343 ns from core_clk to pkt_clk and 0.457 ns back at the
slow corner). In shift mode scan_clk drives all four trees through the
clock muxes, and the four domains' mean insertion delays lie within 0.099
ns of each other at the slow corner (pkt_clk the earliest), 0.073 ns at
typical and 0.064 ns at fast. The figures come from the view reports
(``make views``) of the build of commit 3a04a81, whose files the release
commit 72d5a94 builds unchanged. The make target clock-report gives
them for every corner and mode.

Supplies and IR drop
--------------------

VDD and VSS are the block's TopMetal2 straps (2.2 um wide, 75.6 um pitch,
running east to west), which are also its supply pins. Connect the chip's
grid to them over the whole block. TopMetal1 straps, Metal1 rails and Metal5
straps over each SRAM lie beneath them.

The static IR drop inside the block, fed over every TopMetal2 strap at the
workload's 15.45 mW, is 0.069% of VDD (0.82 mV) and 0.147% on VSS (1.76 mV).
The specification gives 3% per rail for the whole path, and the drops of the
levels add, so the chip's grid and bumps may take up to 2.93% on VDD and
2.85% on VSS up to the straps. Because the block was fed over all its straps,
these figures do not include any spreading from the chip's bump pattern.

Pins and keep-outs
------------------

The signal pins are on Metal3 on the west and east edges and on Metal2 on
the south edge. Samples and GPS time are on the west edge, packets on the
east edge, and clocks, resets and test pins in the 130 um gap between the
south SRAMs. The north edge has no pins. No signal is routed above Metal5,
and the LEF abstract blocks Metal1 to Metal5 over the whole die and
TopMetal1 over the grid, so the chip routes over the block on TopMetal2 only,
between the supply straps.

Fill, density and antennas
--------------------------

The block contains no metal or active fill, and its DRC ran without the
density rules. You must add fill at the chip level and run the density rules
on the chip's GDS.

An antenna diode (sg13g2_antennanp) stands beside each of the 690 driven SRAM
inputs and SRAM output loads, because the SRAMs' abstracts carry no antenna
figures. The LEF abstract gives gate and diffusion areas on the block's
signal pins, so the chip's router can judge wires that cross the edge.

Scan
----

Every flop is on one of 36 scan chains, stitched inside one clock domain in
placement order. No chain ends on the first stage of a synchronizer.

========== ====== ==============
Domain     Chains Flops a chain
========== ====== ==============
core_clk   32     201 to 230
rx_clk     2      140 and 141
ts_clk     1      161
pkt_clk    1      77
========== ====== ==============

To shift, hold test_mode, scan_en and the four resets at 1 and clock
scan_clk at 25 MHz. Every domain then runs on scan_clk, every clock gate is
enabled and no SRAM is written. A chain shifts on the rising edge of
scan_clk, and scan_out follows its last flop, so a pattern appears at
scan_out after as many edges as the chain has flops. build/views/
sextans_ssb_scan.json gives each chain's ports, domain, length and flops.
Capture is not a supported mode of this partition.

What was not analysed
---------------------

- Crosstalk, electromigration and dynamic IR drop were not analysed.
- The SRAMs are black boxes in DRC and LVS: their layouts are taken from the
  kit as they are, and only their pins are compared.
- Every timing figure through an SRAM rests on the kit's SRAM timing models.
- The static IR drop was computed with the block fed over all its TopMetal2
  straps, not from the chip's bumps.
- Density rules and fill are left to the chip, as described above.
- The LEF abstract, its antenna figures and its obstructions, which cover
  the pins' own layers up to the die edge, have not yet been read by a
  router at the chip level.
