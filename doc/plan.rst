Sextans-SSB specification
=========================

Sextans-SSB scans one FR1 carrier with 30 kHz SSB subcarrier spacing for NR
synchronization signal blocks on eight beams. It takes 7.68 Msps complex
samples, removes each beam's residual frequency, accumulates each beam's PSS
and SSS symbols coherently over SSB periods, and runs a detect pass that finds
the PSS timing, the physical cell identity (PCI) and the measurements of each
beam. Results leave as packets on a 32-bit valid/ready port, and configuration
arrives on a port of the same kind. The block is one flat level,
``sextans_ssb``, in IHP SG13G2, at two speed grades: 115.2 MHz and 122.88 MHz
(section on speed grades). Ports, packets and registers are
in the interface document, which this specification does not repeat.

Data flow
---------

.. code-block:: text

   sample port -> ssb_ingress -> sample FIFO -> ssb_rotator -> ssb_accumulator
     (rx_clk)                      (Gray)        (core_clk)       |  read-modify-write
                                                                  v
                                                 ssb_beam_port x 8 <-> beam SRAM x 8
                                                                  |  8:1 read
                                                                  v
   reference SRAM <- ssb_correlator -> ssb_lane x LANES -> ssb_measure -> ssb_packet
                                            |                 ^               (pkt_clk)
                                            v                 |
                                        ssb_sss_search -------+
   gps port -> ssb_timestamp (ts_clk) -> snapshot -> ssb_measure

========================= ========== ====================================================== =========
Unit                      Clock      Function                                               Estimate
========================= ========== ====================================================== =========
ssb_ingress               rx_clk     sample port registers, FIFO write side, drop count      600
ssb_timestamp             ts_clk     GPS second, tick count, 1PPS edge, snapshot            400
ssb_rotator               core_clk   sample timeline, phases, increments, complex rotation  2,500
ssb_accumulator           core_clk   read-modify-write with forgetting, loop filter         3,500
ssb_beam_port (8)         core_clk   request registers at a beam SRAM, read capture         1,600
ssb_correlator            core_clk   detect-pass scheduler, addresses, reference delay line   900
ssb_lane (LANES)          core_clk   complex multiply-accumulate, DFT twiddle               2,200 each
ssb_sss_search            core_clk   127-bin store, 16 candidate sums, m-sequences          4,300
ssb_measure               core_clk   peak, noise, SS-RSRP, SS-SINR, result records          2,000
ssb_packet                pkt, core  parser, register bus, reference load, result queue     2,500
========================= ========== ====================================================== =========

Clock muxes, clock gates, synchronizers, reset synchronizers and SRAMs stand
behind the wrappers ssb_clock_mux, ssb_clock_gate, ssb_sync,
ssb_reset_sync, ssb_sram_512x32 and ssb_sram_256x32. LANES is a parameter
of the top (3 to 6). It was set at the first synthesis, as recorded in the
run log.

Number formats
--------------

All values are two's complement integers unless marked unsigned. ``a >>> n``
is an arithmetic shift right, which rounds toward minus infinity.
``sat(v, m)`` clamps v to the range -m to +m. ``x mod n`` is in 0 to n-1.
``round`` rounds halves away from zero.

Sample timeline
---------------

The rotator numbers the samples that it takes from the FIFO with a sample
index, which counts from 0 to the period's last index (rotator register
0x11) and wraps to 0. After a core reset the timeline is armed, and the first
FIFO word takes index 0 whatever its gap bit. A write to rotator address 0x12
arms the timeline and sets the index of the next sample.

Beam b's SSB occupies two windows of 256 samples each: the PSS window starts
at index P_b (register 0x08 + b) and the SSS window at index
(P_b + S) mod period, where S is register 0x10. Window sample w of the PSS
window (w = 0 to 255) goes to word w of the beam's buffer, and window sample
w of the SSS window to word 256 + w. Where windows of two beams hold the same
sample, the lower beam index takes it.

Every sample popped from the FIFO while the timeline is armed advances the
index. A FIFO word marked as the first after a gap (see "Sample ingress")
disarms the timeline instead and sets timing lost. It and the samples after
it are discarded until the timeline is armed again.

Rotator
-------

Each beam has a 24-bit phase phi_b and a 24-bit increment d_b, both 0 after
reset. For each sample taken while the timeline is armed, every beam's phase
advances once, in this order: the sample is rotated with the phase as it
stands, and then ``phi_b = (phi_b + d_b) mod 2^24`` for every b. A beam's
phases advance on every sample, whether or not its SSB is passing, because
the loop filter compares SSBs a whole period apart.

The sample x = (x_i, x_q) of 12 bits each is rotated by the active beam's
phase phi. The phase index is ``t = phi >> 14`` (10 bits), the quadrant
``q = t >> 8`` and the table index ``j = t mod 256``. The quarter-wave
table holds ``T[j] = round(4095 sin(2 pi (j + 0.5) / 1024))`` for j = 0 to
255, rounding halves away from zero. Then

==== ============ ============
q    s            c
==== ============ ============
0    T[j]         T[255 - j]
1    T[255 - j]   -T[j]
2    -T[j]        -T[255 - j]
3    -T[255 - j]  T[j]
==== ============ ============

and the rotated sample y, of 16 bits, is::

   y_i = (x_i c + x_q s + 2048) >>> 12
   y_q = (x_q c - x_i s + 2048) >>> 12

The rotation is by minus the phase, so an increment d removes a frequency
offset of d x 7.68 MHz / 2^24 (0.458 Hz per unit). A sample outside every
window is not rotated.

Accumulator
-----------

For each window sample w of beam b, with y the rotated sample, the
accumulator reads the stored word m = (m_i, m_q) (16 bits each) of the
beam's buffer and writes back n:

- If the beam's valid flag is clear: n = y.
- Otherwise, for each component, ``n = sat(m - (m >>> k) + y, 32767)``,
  with k the forgetting shift. The saturation count increments once for
  each sample in which either component was clamped.

A full-scale rotated sample (2,896) settles at 2^k x 2,896, so k = 3 never
saturates and k = 4 can. While the valid flag is set, the accumulator also
forms the correlation of the new sample with the stored one over all 512
words of the SSB::

   C_re = sum (m_i >>> 4) y_i + (m_q >>> 4) y_q
   C_im = sum (m_i >>> 4) y_q - (m_q >>> 4) y_i

C_re and C_im are 40-bit sums, reset to 0 at the first PSS sample of the SSB.

The beam's valid flag is set when both windows of one SSB have been written
in full, and its SSB count (8 bits, saturating at 255) then increments. A
clear command, a change of k, a core reset, and a gap in the sample stream
clear the flags and counts (the clear command only those of the beams in
its mask).

Loop filter
~~~~~~~~~~~

After the last SSS sample of an SSB for which the valid flag was set at its
first PSS sample, and while the loop filter is enabled, the accumulator
measures the angle of C and updates the increment.

1. Normalize: let A = max(\|C_re\|, \|C_im\|) and e the index of its leading
   one (e = 0 for A < 2). The shift is ``h = max(0, e - 14)``, and
   ``u = C_re >>> h``, ``v = C_im >>> h``, both within 16 bits.
2. Vector with CORDIC: the angle a is a 16-bit count of 2^-16 turn. Start
   with a = 0. If u < 0: u, v = -u, -v and a = 32768 (half a turn, taken
   modulo 2^16). Then for i = 0 to 13::

      if v >= 0: u, v, a = u + (v >>> i), v - (u >>> i), a + K[i]
      else:      u, v, a = u - (v >>> i), v + (u >>> i), a - K[i]

   with K[i] = round(65536 atan(2^-i) / (2 pi)). u and v are held in 18
   bits, and a is kept modulo 2^16 and read as a signed 16-bit value at the
   end.
3. Update: ``d_b = (d_b + ((a x g) >>> 12)) mod 2^24``, with g the 8-bit
   unsigned loop gain and a signed.

If C_re = C_im = 0 the increment is not changed. The new increment takes
effect for the phase update of the sample after next, counted from the last
SSS sample: the update for the last SSS sample and for the one after it use
the old increment. The loop gain that corrects a phase error in one step is
g = 4096 x 2^24 / (65536 x samples per period), about 6.8 at 153,600
samples.

The loop compares SSBs one period apart, so it measures the frequency offset
modulo the SSB rate (50 Hz at a 20 ms period). An offset more than half the
SSB rate away from the starting increment locks to its alias, and the
reported offset is then wrong by a multiple of the SSB rate. The integration
notes say how the receiver resolves the multiple.

Time stamps
-----------

ssb_timestamp latches the GPS second at each 1PPS edge and counts ticks of
ts_clk, as the interface document describes. The core domain requests a
snapshot by toggling a request, which crosses into ts_clk through a
synchronizer. The time domain then copies second, tick count, time valid and
holdover into a holding register that is stable until the next request, and
toggles an acknowledgement, which crosses back through a synchronizer before
the core domain reads the holding register. A request that arrives while
another is in flight is issued again after the older acknowledgement, which
is then not taken as a stamp. The edge detector's
previous-level flop resets to 1, so a reset released while gps_pps is high
makes no edge.

A core reset also resets the time domain's half of the handshake, through a
reset synchronizer in ts_clk. The core side then holds its own half in reset
until it sees the time side's out-of-reset flag rise again, so that both
toggles start from 0 together. Since release 1.1 the core reset clears the
core side's synchronizer of that flag, so the wait also ends correctly when
core_clk was stopped through the whole core reset.

Detect pass
-----------

A detect command with mask M starts a pass once the correlator is idle. It
takes one time stamp, then takes the beams of M in increasing order. For a
beam whose valid flag is clear it sends the result at once, without reading
the buffer. For a valid beam it runs the PSS search, then the SSS DFT, then
the SSS search, and sends the result. After the last result it sends a pass
end packet. The reference SRAM holds, at word n (n = 0 to 255), the three
5-bit references r_s[n] = (r_i, r_q) for s = 0 to 2: bits 10s + 4 to 10s
hold r_i and bits 10s + 9 to 10s + 5 hold r_q of sequence s. Bits 31:30
are 0.

PSS search
~~~~~~~~~~

With x[n] the PSS words 0 to 255 of the beam's buffer, for each lag L = 0 to
63 and sequence s = 0 to 2::

   C(L, s)_re = sum over n = 0..255 of  x_i[(n + L) mod 256] r_i[n] + x_q[(n + L) mod 256] r_q[n]
   C(L, s)_im = sum over n = 0..255 of  x_q[(n + L) mod 256] r_i[n] - x_i[(n + L) mod 256] r_q[n]
   P(L, s)    = (C_re >>> 14)^2 + (C_im >>> 14)^2          (32 bits, unsigned)

that is, x correlated with the conjugate reference. The pair index is
p = 3 L + s. The peak (L*, s*) is the pair of largest P, the lowest p on a
tie. The timing offset is tau = L* and N_ID2 = s*. The noise sum is the sum
of P over all 192 pairs minus the peak's P, held in 40 bits.

The pairs are taken in groups of LANES in increasing p (lag-major order), so
no lane idles at any lane count and the PSS phase takes ceil(192 / LANES)
groups.

L2 and the measurements
~~~~~~~~~~~~~~~~~~~~~~~

L2(v) is a base-2 logarithm of an unsigned value in 1/16 units: L2(0) = 0,
and for v > 0 with e the index of its leading one,
``L2(v) = 16 e + f`` where f is the 4 bits that follow the leading one
(padded with 0 below bit 0 for e < 4). Then:

- SS-RSRP = L2(P(L*, s*)), 10 bits.
- SS-SINR = sat(L2(P(L*, s*)) - L2(noise sum) + 121) to -512 to 511, a
  signed 10-bit value, where 121 is 16 log2(191) rounded and makes the noise
  a mean over the other pairs.
- detected = (SS-SINR >= threshold), signed compare.

SSS DFT
~~~~~~~

With y[m] the SSS words 256 to 511 of the buffer (y[m] is word 256 + m) and
tau from the PSS search, for each bin n = 0 to 126 with frequency
k = n - 64::

   j(m)     = (k m) mod 256
   c        = round(127 cos(2 pi j / 256)),  s = round(127 sin(2 pi j / 256))
   X[n]_re  = sum over m = 0..255 of  y_i[(m + tau) mod 256] c + y_q[(m + tau) mod 256] s
   X[n]_im  = sum over m = 0..255 of  y_q[(m + tau) mod 256] c - y_i[(m + tau) mod 256] s

The bin store keeps ``B[n] = sat(X[n] >>> h, 127)`` for each component,
with the SSS shift ``h = min(31, max(0, floor(e_peak / 2) + a))``, where
e_peak is the index of the leading one of P(L*, s*) (0 if it is 0) and a
is the signed SSS shift adjustment. The DFT starts only once tau is
registered and reads the SSS window from tau, since a timing error of 2
samples already removes the SSS correlation. It takes ceil(127 / LANES)
groups.

SSS search
~~~~~~~~~~

For N_ID2 = s* and each N_ID1 = 0 to 335, with x0 and x1 the m-sequences of
the NR SSS (3GPP TS 38.211, section 7.4.2.3.1: x0(i + 7) = (x0(i + 4) +
x0(i)) mod 2, x1(i + 7) = (x1(i + 1) + x1(i)) mod 2, both starting with
x(0) = 1 and x(1) to x(6) = 0)::

   m0   = 15 floor(N_ID1 / 112) + 5 N_ID2
   m1   = N_ID1 mod 112
   d[n] = (1 - 2 x0((n + m0) mod 127)) (1 - 2 x1((n + m1) mod 127))
   S_re = sum over n of B_re[n] d[n],  S_im = sum over n of B_im[n] d[n]
   M    = S_re^2 + S_im^2

The best N_ID1 has the largest M, the lowest N_ID1 on a tie. PCI = 3 N_ID1 +
N_ID2, and the SSS metric in the result is L2(M). The search takes 16
candidates at a time (21 rounds of 127 cycles) while the lanes work on the
next beam.

Cycle budget
~~~~~~~~~~~~

A group reads one sample word and one reference word every cycle for 256
cycles and starts with at most 2 idle cycles. At LANES = 4 a pass over 8
valid beams takes:

=========================================== ==============
Item                                        Cycles
=========================================== ==============
groups: 8 x (48 PSS + 32 DFT) x 256         163,840
group switching, 640 x 2                    1,280
waiting for tau, 8 x 12                     96
SSS search of the last beam                 2,667
last measurement and result                 about 100
pass                                        about 168,000
=========================================== ==============

The limit is ``detect_cycles - 650000 / LANES <= 7500``, 170,000 cycles at
4 lanes. The accumulator has priority on a beam SRAM, and each cycle it
takes stalls the pass by one cycle.

Sample ingress
--------------

The sample port registers sample_i, sample_q and sample_valid on rx_clk.
Each valid sample is written into an 8-word FIFO of 25-bit words
{gap, i, q} with Gray-coded pointers. The gap bit is 1 on the first word
written after the write side leaves reset and on the first word after a
dropped sample. A sample is dropped, and the 16-bit drop count (saturating,
Gray-coded into the core domain) increments, when the FIFO is full or while
the write side is in reset, which lasts a few rx_clk cycles beyond a core
reset. The core side pops a word as soon as one is there. The rotator and the
accumulator take a sample every 12 core cycles at the most, 20% faster than
the nominal 15, so the FIFO never backs up.

Packet unit
-----------

pkt_clk is core_clk divided by 2 and edge-aligned at the pins, so the packet
unit moves words between the two domains with timed, synchronous paths and
no synchronizers. The clock unit's divider can put the pkt_clk edge up to
0.35 ns after the core_clk edge, which the constraints carry as inter-clock
uncertainty. The parser checks each header, forwards register accesses on
the register bus in the core domain, writes reference words to the reference
SRAM through the correlator, and starts passes. The transmitter sends read
replies, status, results and pass end packets, from a queue in the core
domain. A pass pauses at a beam boundary while the queue has no room for a
result, so no result is lost under back-pressure.

Register bus and grants
~~~~~~~~~~~~~~~~~~~~~~~

Each unit keeps its own registers and grants access only while it is idle,
as in "A distributed memory, local configuration technique for
re-configurable logic designs", section 2.1. The packet unit raises a request
with unit, address, data and direction, and holds it until the unit grants
it. In the grant cycle the unit writes the register, or returns the read
value. Idle is a grant, not only a level: a unit grants only if it will stay
idle until the write completes, so a write and a unit's own update never
meet.

Resets
------

Each domain has a two-stage reset synchronizer. Logic at each end of a
crossing (the sample FIFO, the snapshot handshake and the packet interface)
takes a reset that combines the raw resets of both domains: its own, asserted
asynchronously, and the other domain's, synchronized to its own clock for
both assertion and release, so that no register that feeds running logic is
cleared at a time unrelated to its clock. The FIFO read side blocks reads
from the cycle in which it sees the write side in reset, because the write
pointer's synchronizer has one more stage than the reset's.

A domain's clock can be stopped for a whole reset, so no end of a crossing
relies on sampling the other end's reset flag while it is low. The FIFO
write side sets a restarted flag once it has reopened, and the core reset
clears that flag and the read side's synchronizer of it together, so the
read side leaves a core reset only on a positive sign that the write side
has been through its own. The write side also raises a read reset request
with its own reset and lowers it only once it has seen the read side in
reset after its own reset ended. The read side stays in reset while the
synchronized request is high, and that synchronizer's output returns to the
write side as the acknowledgement, through a synchronizer that the write
side's reset clears. Each rx reset is therefore followed by a read side
reset, however many rx resets come while core_clk is stopped, and no word
written before an rx reset can be read after it. Until the acknowledgement
arrives, the write side takes the read pointer as 0 when it judges whether
the FIFO is full. The write side decides between writing and dropping from
the reset state sampled at the edge that registers the sample and carried
with it, and one flop takes the drop decision, so a reset pin that changes
at any time cannot split the drop count's update. The packet link's core end
leaves reset only after a pkt_clk edge has reset the pkt end, and the pkt
end loads no word until the port itself is out of reset.

Memories
--------

=========== ================================ ================= ====================================
Instance    Macro                            Size (um)         Contents
=========== ================================ ================= ====================================
u_beam[0:7] RM_IHPSG13_1P_512x32_c2_bm_bist  416.64 x 191.34   words 0-255 PSS, 256-511 SSS, I 31:16
u_ref       RM_IHPSG13_1P_256x32_c2_bm_bist  416.64 x 118.78   three 5-bit PSS references per tap
=========== ================================ ================= ====================================

The wrappers tie A_DLY to 1, the BIST inputs to 0 and A_BM to all ones,
since every write is a whole word, and force A_MEN low while scan_en is 1,
so shift never writes an SRAM. Read data is captured in a register at the
SRAM's pins with no logic between, because clock to output is 6.45 ns at the
slow corner of an 8.68 ns period. Address, data and controls come straight
from registers in the beam port. SRAM contents are undefined after power-up,
which the valid flags cover.

Floorplan
---------

The outline follows from the 56.1% starting utilization and the frozen
netlist. In the development build of release 3.1, the synthesized netlist
has 39,498 cells (684,188 um2) once the synthesis buffers and ties are left
out, and after scan replacement the standard cells take 845,989 um2 and the
nine SRAMs 687,248 um2. The core therefore needs (845,989 + 687,248) / 0.561
= 2,733,043 um2. The width is set by a row of four beam SRAMs (4 x 416.64 =
1,666.56 um), two 20 um spaces and the 130 um gap for the south pins,
1,836.56 um, which rounds up to 1,836.96 um on the 0.48 um site grid. The
height is then 2,733,043 / 1,836.96 = 1,487.81 um, which rounds up to 394
rows of 3.78 um, or 1,489.32 um. This gives an aspect ratio of 1.233 and a
utilization of 56.04%. With the 10.08 um and 11.34 um margins for the power
ring, the die is 1,857.12 x 1,512.00 um (2,807,965 um2). At 56% the 3.1
netlist would take a 395th row and a die of 2,814,985 um2.

The floorplan stage sizes the core from the netlist in the same way, so a
netlist that grows also grows the die. The die must stay within 2,810,000
um2, the goal set by the specification's limits.

============================== ===============================================
Object                         Placement
============================== ===============================================
beam SRAMs 0 to 3              north row, R0, pins facing south, flush with the
                               core's north edge
beam SRAMs 4 to 7              south row, MX, pins facing north, flush with the
                               core's south edge, two and two around the gap
beam SRAM k + 4                under beam SRAM k, so each column's two beam
                               ports face each other across the logic band
reference SRAM                 middle of the logic band, pin edge facing the
                               lanes
halos                          40 um on each SRAM's pin edge, 10 um elsewhere
pins                           samples and GPS west, packets east, clocks,
                               resets and test in the south gap, none north
============================== ===============================================

The logic band between the SRAM rows is 1,489.32 - 2 x 191.34 - 2 x 40 =
1,026.64 um high. The 40 um halo on each pin edge keeps room for the beam
port's request and capture registers and the two delay cells on each of the
395 SRAM inputs, right at the pins. No signal crosses an SRAM, because the
SRAMs block Metal1 to Metal4 and Metal5 carries their supply straps.

Signals route on Metal1 to Metal5. The power grid uses Metal1 follow-pins,
Metal5 straps over each SRAM that cross its Metal4 VDD!, VDDARRAY! and VSS!
stripes, and TopMetal1 and TopMetal2 straps over the whole block. The
TopMetal2 straps are the block's supply pins, and the static IR drop must
stay within 3% on VDD and on VSS, which is the partition's whole share of the
chip's budget.

Clock trees
-----------

Each of core_clk, pkt_clk, rx_clk and ts_clk enters at the south gap, passes
a port buffer and its clock mux, which selects scan_clk in shift mode, and
drives its own tree. The four muxes stand together at the gap, so scan_clk
reaches them at the same time. The targets, measured at every corner:

- insertion delay within 2.7 ns,
- skew within 0.6 ns in each domain, SRAM clock pins included,
- skew between core_clk and pkt_clk at their crossing flops within 0.6 ns,
  counted with the divider offset at its worst,
- the four domains' insertion delays matched within 0.2 ns, so that in
  shift mode, where scan_clk drives all four trees, paths between domains
  see no more skew than paths inside one.

The SRAM clock pins hang on an early branch of the core_clk tree, 0.2 ns
ahead of the flops. This gives the read path, whose clock to output is 6.45
ns at the slow corner (6.77 ns with the 5% derate), 0.2 ns more of the 8.68
ns period, and helps hold on the SRAM inputs. With the flops' own spread held
to 0.3 ns, every core_clk sink is within 0.5 ns, which leaves 0.1 ns of the
skew limit. The pkt_clk branch to the crossing flops is built about 0.175 ns
early, which centres the 0 to 0.35 ns divider offset, and each crossing pair
is held within 0.25 ns of local skew, so the skew at the crossing is at most
0.25 + 0.175 = 0.425 ns.

Clock gates (sg13g2_slgcp_1 behind ssb_clock_gate, test enable from scan_en)
stop the clock of every register group that does not load on most cycles.
The section on power lists them.

Power
-----

Release 1.2 draws 39.33 mW on the testbench's workload at the typical corner,
and release 2.0 must draw at most 31.46 mW with the same function, ports,
clocks and modes. The release 1.2 breakdown (runs/power_breakdown.rst) shows
where the power goes:

========================================== ========= ===========================================
Part                                       mW        Cause
========================================== ========= ===========================================
core_clk tree above the gates              15.54     623 buffers, all sg13g2_buf_16, toggling on
                                                     every edge
flop clock pins                            14.90     12.78 of it on the 2,884 core_clk flops that
                                                     hang on the ungated tree, 4.46 uW each
SRAMs                                      2.49      reads 2.09, writes 0.10, clock only 0.31
logic and data buffers                     2.83
flop data                                  1.77
clock tree below the 55 gates, gates       1.78
========================================== ========= ===========================================

Of the ungated core_clk flops, groups holding 1,915 flops (8.04 mW) load a
new value on fewer than 1% of the edges. The revision therefore attacks the
clock network in three ways.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Every register group that loads on a minority of edges moves behind a clock
gate. A group written as ``if (load) q <= d`` gets a gate whose enable is
``load`` and an unconditional D input. Where the exact load condition is deep,
the enable is a cheaper superset built from flops and the original condition
stays on the D side. Every gate in front of a register that a register write
or a command changes has the unit's register request (a flop) in its enable,
because register writes are granted only while the unit is idle, when its
datapath enables are low. The gated RTL is therefore cycle-exact at the ports
and in every register read-back. Pipeline operands (the measure unit's
item, square and power stages, the SSS metric pipeline, the rotator's scan
stages, the correlator's lane operands and reference words) now hold their
last value while their valid bit is low, so the logic behind them stops
toggling too. No read of these registers is qualified by anything other than
their valid bit. Synchronizers stay on the ungated tree.

============== ===== ===== ======================================================= ===========
Unit           Gates Flops Enables                                                 Share
============== ===== ===== ======================================================= ===========
ssb_measure    14    517   stage valid bits, beam start, final-state decode,       0.004-1.3%
                           record busy
ssb_correlator 6     290   register write, beam and slot states, lane steps,       0.001-34%
                           reference shifts
ssb_sss_search 2     301   search start or search state, capture window or         1.0-3.3%
                           pipeline busy
ssb_packet     13    403   queue entry writes (4 + 4), request, reference and      0.004-0.09%
                           reply parser steps, pkt_clk port data words (66 flops)
ssb_beam_port  16    328   request (address), one cycle after an access (read     4.6%
                           data)
ssb_timestamp  1     58    acknowledged snapshot                                   1 edge
ssb_ingress    1     32    FIFO not empty                                          4.2%
ssb_accumulator 11   369   take, step bits of the read-modify-write, loop engine   0.06-7.6%
ssb_rotator    12    324   word valid, scan and rotation steps, loop update        0.002-38%
============== ===== ===== ======================================================= ===========

Share is the fraction of core_clk edges (pkt_clk edges for the two port
words) with the enable high in the workload. The pkt_clk port words hold only
data and the first flag. The input word loads on a taken beat and the output
word whenever a new word moves in (the output register is empty or the beat
is taken), while the valid and toggle flops of both ports stay ungated. Every enable comes from flops
through at most a few levels of AND and OR, with no arithmetic or compare on a
datapath. After the change about 330 core_clk flops stay on the ungated tree:
state machines, valid and handshake bits, the accumulator's step chain and
read pointers, which load on most cycles, and synchronizers.

The read data register of each beam port now loads only in the cycle after
an access (a new flop, ``access_done``, holds the registered request), since
the macro holds its output between accesses. The address register loads only
on a request. The write data register keeps its ungated form, because
synthesis merges the eight ports' copies into one register of 32 flops.

Gate timing. A gate's CLK pin sits at the top of its branch, so its clock
arrives earlier than its flops' clock by the branch's insertion delay, at most
about 0.6 ns at the slow corner with one or two buffer levels below a gate.
The latch in sg13g2_slgcp_1 needs the enable before that earlier edge.
Enables come from flops through at most about six levels, about 1.5 ns at the
slow corner, so each enable has more than 5 ns to spare in the 8.68 ns
period. The block's worst setup path in release 1.2 (+0.168 ns,
u_accumulator.read_beam[1] to g_sum[0].im_value[33]) ends at a D pin behind
an existing gate, and no new logic is added on it. The two pkt_clk gates take
their enables from the pkt_in_valid and pkt_out_ready ports, whose input delay
is half the 17.36 ns period.

SRAMs
~~~~~

The wrappers enable a macro only for a read or a write, so an enabled macro
never idles. In release 1.2 A_REN was the inverse of A_WEN, so a disabled
macro saw A_REN high, and its clock edges cost 0.32 pJ each against 36 pJ for
a read, 0.31 mW for the nine macros together. With both enables low the
Liberty gives no energy for such an edge, so the wrappers now raise A_REN only
with the macro enabled (one AND gate, on an input with several ns of setup
slack). The SRAM clocks stay ungated, because a gate ahead of A_CLK would add
its delay to the read path, which already needs 6.45 ns of the 8.68 ns period
at the slow corner.

Clock tree
~~~~~~~~~~

The tree builder places a buffer above each cluster of at most eight sinks.
Release 1.2 used sg13g2_buf_16 for these leaf buffers, whose internal energy
per edge is four times that of sg13g2_buf_4 and whose input loads the level
above with 17 fF instead of 3.7 fF. Eight flop clock pins and a cluster's wire
need no more than sg13g2_buf_4, so the leaf buffer becomes sg13g2_buf_4. The
root and the levels above keep sg13g2_buf_8 and sg13g2_buf_16.

Each clock gate is placed at the centre of its sinks before the tree is
built, so that the wire which toggles on every edge ends where the gated
branch begins. The builder then makes a subtree below each gate and balances
the gates as sinks of the tree above. A gated branch, from the gate's CLK pin
to its flops, takes 0.54 ns at the slow corner with two leaf buffers below the
gate and 0.74 to 0.79 ns with five to nineteen, against about 0.25 ns for an
ungated leaf, so the tree above a gate is that much shorter. With release
1.2's insertion of 2.47 ns, the deepest gated branch keeps the 2.7 ns limit if
the builder does not raise the ungated branches. Skew is measured between the
clock pins of flops and SRAMs, as in the section on clock trees. A gate's CLK
pin is not a sink: the gate's own setup check times its enable, and the 0.54
to 0.79 ns by which its clock leads its flops is part of that check, not of
the skew. The targets stay those of the section on clock trees, including the
launch and capture pair of the worst path (u_accumulator.read_beam on the
ungated tree, g_sum behind a gate) and the core_clk and pkt_clk crossing
flops, now that the pkt_clk port words sit behind gates.

The builder balances the gates' CLK pins, not their flops, against the
ungated flops, and pads its branches with buffers while the gates still stand
at the centres of their sinks. On the first complete release 2.0 layout every
core_clk branch carried 0.43 to 1.1 ns of that padding, the deepest gated
branch included, and the insertion delay reached 3.0 ns at the slow corner.
The flow therefore rebalances the tree after it is built, at the slow corner
on the placement estimate. The estimate takes clock wires at 1.8 ohm and
0.151 fF per um (the capacitance before the corner's scaling of 1.12 at slow
and 0.88 at fast), fitted to the 606 extracted clock nets of the first
release 3.1 layout: their wire is 0.66 to 0.83 ohm/um on Metal4 and Metal5,
and the via stacks add about 49 ohm at each pin. On that layout the fitted
estimate puts the mean arrival of the 131 core_clk branches at the routed
one (mean difference 0.00 ns, standard deviation 0.07 ns), where the Metal4
and Metal5 layer values had read them 0.28 ns early, and by 0.15 to 0.54 ns
branch by branch.

1. Once each gate stands beside the first buffer of its branch (below), it
   removes all of the builder's padding buffers.
2. The buffers that drive the gates toggle on every edge and drive the wires
   to gates that stand beside their branches, tens to hundreds of um away.
   As leaf buffers they came out as sg13g2_buf_4, whose delay on those wires
   grew by 0.06 ns from the placement estimate to the routed layout, and the
   gates' by 0.05 ns with the slower edge. They become sg13g2_buf_16 (32 of
   them).
3. It hangs each gate whose flops end after 2.25 ns from the first net
   above its driver that has room for another load, passing over full
   nets, up to three times, and takes off a buffer that is left without a
   load. The SSS search's gate drives 2,512 flops, and below a full net its
   branch would end at 2.70 ns.

   It then buffers long clock wires, and from here on legalizes each
   step's delay cells before the next step measures. On the release 3.2
   layout both came only after step 8, and moved core_clk's latest flop
   from 2.413 to 2.590 ns on the estimate.
4. Inside each group of flops (a gate's branch, or the ungated register
   tree), the latest leaf sets the group's goal, and each leaf net that ends
   0.1 ns or more before it gets a delay cell at its buffer's input, or at
   each early flop's clock pin where the net also drives other tree cells,
   in up to three rounds against the same goal. On the first release 3.1
   layout the ungated register tree spread 0.31 ns and set the earliest
   core_clk sink.
5. The latest group then sets the target. It delays the CLK pin of each gate
   whose flops end more than 0.05 ns before the target, and the root of the
   ungated register tree in the same way, with sg13g2_buf_2,
   sg13g2_dlygate4sd1_1 or sg13g2_dlygate4sd3_1 chosen so as not to pass
   it, in up to six rounds.
6. It delays by one sg13g2_buf_2 the CLK pin of each gate whose flops end a
   path that misses setup, up to 0.15 ns past the target, in up to three
   rounds. The long paths of the block run from ungated control flops (read
   pointers, state) into gated datapath registers, so a later capture there
   is useful skew.
7. The other domains are matched to the slowest domain's mean with delay
   cells behind their clock muxes, since the domains' means must agree
   within 0.2 ns in shift mode. pkt_clk is matched 0.14 ns later on the
   estimate, because on the release 3.2 layout its routed mean lay 0.22 ns
   below its estimate, against 0.08 to 0.10 ns for the other domains.
8. Each SRAM clock pin hangs from the level of the register tree whose lead
   on the flops' mean comes closest to 0.2 ns, starting from the nearest
   leaf buffer that a tree buffer drives. A leaf delay cell of step 4 is a
   sg13g2_buf_2 and cannot drive an SRAM clock pin and its wire.

The goal of step 3 leaves, below the 2.6 ns budget, 0.15 ns for the
branches of step 6 and about 0.2 ns for the estimate's error on a single
branch (up to +0.24 ns on the first release 3.1 layout).
The delay cells sit above the gates, where they toggle on every edge, at
about 3 uW each.

The builder places the first buffer of each gated branch at the centre of
the branch's clusters, which can be 190 um from the gate. sg13g2_slgcp_1 is
the kit's only gate with a test enable and has a x1 output, which drove such
a wire with 0.9 ns of slew and 0.77 ns of delay at the slow corner. Each gate
is therefore moved beside that buffer once the tree is built, and the leaf
buffer above the gate drives the longer wire instead.

In shift mode scan_en drives every gate's SCE input high, so every gated flop
shifts on scan_clk through its gate. Shift paths between a gated and an
ungated flop, or between two gates' branches, see the skew of func mode, and
the flow's hold repair treats them with scan_en left free. A gate's delay
scales from the slow corner to the fast one by 2.18, a buffer's by 1.87, so a
gated branch balanced at slow arrives about 0.08 ns early at fast. A chain hop
from a gated branch to an ungated one can then need one more delay cell
(sg13g2_dlygate4sd1_1, 14.5 um2). With every newly gated flop on such a hop
this would take 6% of the cell area, within the 8% limit but well above the
2% of the hold budget, so the hold-buffer share is checked after the tree.

Downsizing
~~~~~~~~~~

After hold repair, cells on paths with more than the setup margin of slack
(0.4 ns) are downsized to save power, and hold is repaired again. The
operand registers whose hold condition moved into the gate lose the mux on
their D input (about 0.2 ns at the slow corner), which gives back more than
the downsizing takes. Routing and
the post-route ECO then time and repair the result with extracted
parasitics, as before.

Predicted savings
~~~~~~~~~~~~~~~~~

================================== ========== =====================================================
Change                             Predicted  Basis
================================== ========== =====================================================
register clock gates               12 to 22   lower bound: the clock pins of the 1,915 flops that
                                   mW         load on under 1% of edges (7.96 mW) and their 240
                                              leaf sg13g2_buf_16 (4.6 mW), less the new gates'
                                              clock pins (0.2 mW) and padding of the ungated
                                              branches (0.6 mW); upper bound: all 2,620 newly
                                              gated core_clk flops (11.7 mW) and their share of
                                              the ungated tree (13.1 mW), less 2.7 mW for the
                                              branches while enabled
leaf buffers sg13g2_buf_4          0.8 to 1.2 14.7 uW for each of about 51 leaf buffers that still
                                   mW         toggle on every edge, and the gated leaves at their
                                              enable share
SRAM read enable low while idle    0.3 mW     the disabled macros' clock edges
gates at the centre of their sinks 0.3 mW     shorter always-toggling wire
downsizing                         0.1 mW     logic and data buffers draw 2.8 mW in all
================================== ========== =====================================================

The lower bound already meets the target (39.33 - 12 = 27.3 mW against 31.46
mW). Each prediction is checked on the placed and clock-tree netlists with
the workload's activity before a full run (runs/power_breakdown.rst).

Hold budget
-----------

Hold is met at the slow, typical and fast corners in both modes with 50 ps
uncertainty, and hold buffers and delay cells must stay under 8% of the
standard-cell area. The SRAM inputs need up to about 1.0 ns of hold at the
slow corner (A_ADDR at 0.19 ns clock slew), 0.6 ns at typical and 0.4 ns at
fast. The 0.2 ns clock lead covers part of it, and the rest takes about two
delay cells (sg13g2_dlygate4sd3_1 and sg13g2_dlygate4sd1_1, 30.8 um2 the
pair) on each of the 395 SRAM data, address and control inputs, about 12,200
um2 or 1.4% of the cell area. The core/pkt paths, which carry the 0.35 ns
divider offset as hold uncertainty, take about 4,600 um2 more. Scan chains
are stitched in placement order inside one domain, so shift paths are short
flop to flop hops that the matched trees keep clear of hold trouble. The
plan is therefore about 2% against the 8% limit.

Both modes show the same hold figures. The scan flop (sg13g2_sdfrbpq_1) has
setup and hold arcs on D and on SCD that carry no condition on SCE, so holding
scan_en at 0 or 1 by case analysis removes neither check. Func mode therefore
also times each chain hop into SCD on the functional clock, and shift mode
also times the functional D paths on scan_clk. Inside one domain the same tree
clocks both ends in both modes, because scan_clk enters ahead of each tree, so
the worst hold paths coincide. In the clean-checkout sign-off run the worst
hold path at the slow corner in both modes is the chain hop from
u_sss_search.store[38][15] to the SCD pin of
u_beam_port[0].u_port.request_addr[8], at +0.196 ns.

Speed grades
------------

The block has two speed grades on one database and one set of views. At
115.2 MHz core_clk is 8.68 ns; at 122.88 MHz, four times the 30.72 MHz sample
clock, it is 8.138 ns. pkt_clk is core_clk / 2 at both grades, edge-aligned
at the pins, with the clock unit's divider placing it 0 to 0.35 ns after
core_clk. rx_clk (30.72 MHz), ts_clk (10 MHz) and scan_clk (25 MHz) do not
change. The flow closes the 122.88 MHz grade from synthesis on, and the
115.2 MHz grade is then met with 0.526 ns more on every core_clk path (0.542
ns of period less 0.016 ns of uncertainty) and 0.510 ns more on the
core/pkt crossing.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

The setup uncertainty is 3% of each period, the packet ports' input budget
50% and their output budget 45% of pkt_clk, counted from the registers' mean
clock arrival. At 115.2 MHz the specification rounds the port budgets to 8.7
and 7.8 ns. constraints/func.sdc holds both grades; SSB_GRADE selects one
(115m2 or 122m88), and each sign-off configuration sets it for its modes.

============================== =============== ===============
Item                           115.2 MHz       122.88 MHz
============================== =============== ===============
core_clk period                8.680 ns        8.138 ns
core_clk setup uncertainty     0.261 ns        0.245 ns
pkt_clk period                 17.360 ns       16.276 ns
pkt_clk setup uncertainty      0.521 ns        0.489 ns
packet input budget            8.7 ns          8.138 ns
packet output budget           7.8 ns          7.325 ns
core/pkt setup uncertainty     0.871 ns        0.839 ns
core/pkt hold uncertainty      0.400 ns        0.400 ns
cycles per sample              15              16
============================== =============== ===============

The core/pkt setup uncertainty is pkt_clk's plus the 0.35 ns divider offset,
and the hold uncertainty the 50 ps of every clock plus the same offset, in
both directions.

Crossing budget
~~~~~~~~~~~~~~~

Every pkt_clk edge coincides with a core_clk edge. A core_clk to pkt_clk
path that starts on the core_clk edge between two pkt_clk edges, and a
pkt_clk to core_clk path, have one core_clk period, and the timer allows
them 8.138 - 0.839 = 7.299 ns at 122.88 MHz (7.809 ns at 115.2 MHz) before
the library setup time and the skew between the two flops. The divider
offset moves only the pkt_clk edge, so its effect depends on the direction:

=========================== ============== ==============
Time before setup and skew  Offset 0       Offset 0.35 ns
=========================== ============== ==============
core_clk to pkt_clk, setup  7.649 ns       7.999 ns
pkt_clk to core_clk, setup  7.649 ns       7.299 ns
core_clk to pkt_clk, hold   0.05 ns needed 0.40 ns needed
pkt_clk to core_clk, hold   0.05 ns needed 0.05 ns needed
=========================== ============== ==============

The 0.839 ns setup and 0.400 ns hold uncertainties cover every case. The
crossing flops' skew target of 0.6 ns holds at both grades. On release 2.0's
database at 122.88 MHz the worst core to pkt path had 1.485 ns of setup
slack (runs/speed_grade_timing.rst).

Sample timeline
~~~~~~~~~~~~~~~

A sample arrives every 130.2 ns, 15 core_clk cycles at 115.2 MHz and 16 at
122.88 MHz. The rotator and the accumulator take a sample every 12 core_clk
cycles at the most (section on sample ingress), at both grades, so takes are
at least 12 cycles apart whatever the sample clock. The accumulator's step
chain runs steps 2 to 17 after each take, and a take's state (take_beam,
take_correlate) is loaded at the take itself, so a take at the minimum
interval lands on step 13 of the one before. For the same sample stream
every interval between takes is at least as many core_clk cycles at 122.88
MHz as at 115.2 MHz. The bench runs the same cases at both periods, the FIFO
stall case (case=dft_offset with stall=30) included.

Accumulator prefetch
~~~~~~~~~~~~~~~~~~~~

The read-modify-write of C_re and C_im is the one path class that placement
and sizing cannot close at 122.88 MHz (runs/speed_grade_timing.rst): an 8:1
select of the beams' 34-bit sums, the select's fanout to 68 mux inputs, a
34-bit add and the fanout of the result to 16 registers. The accumulator
therefore fetches the sum that the next accumulate step adds to one cycle
ahead, into a 34-bit register (prefetch_value, behind its own clock gate
with the enable take_correlate and steps 8 to 11). The correlation product
that the add takes is a register of the rotator, loaded on its rotation steps
8 to 11 behind its own gate, so it reaches the add straight from a flop. The
sums are 34 bits wide, which holds C exactly: each word adds two products of
at most 2,047 x 2,896 in magnitude, so 512 words stay below 6.1e9, under
2^33. The fetch and the add fall on these steps:

====== ================ ============================ ========================
Step   fetch            add and write at step's end  sum written just before
====== ================ ============================ ========================
8      C_re of the take none                         cleared at step 7 (first
                                                     PSS sample only)
9      C_im             C_re += product of step 9    none
10     C_re             C_im += product of step 10   C_re at end of step 9
11     C_im             C_re += product of step 11   C_im at end of step 10
12     none             C_im += product of step 12   none
====== ================ ============================ ========================

Each fetch reads its sum one cycle after the last write to it, so no add
misses the one before it. The fetch reads the sum one cycle earlier than the
add did in release 2.0; the two differ only where the sum is written at the
end of the cycle between them, which the table excludes for the take's own
adds, and which another take's clear (its step 7) or adds (its steps 9 to 12)
could do only with takes under five cycles apart, against the minimum of 12. The beam is take_beam on step
8, which read_beam takes on that step, and read_beam after it, so the fetches
and the writes name the same beam. The correlation product arrives on the
steps it did, and the writes, the loop filter's reads of the updating beam's
sums on steps 13 to 17 and the cycle counts do not change. For two samples of
one beam 15 cycles apart, the last write of C_re (end of step 11) and the
next fetch of C_re (step 8 of the second take) are 12 cycles apart, 13 at
16 cycles a sample, and the same holds for C_im. The stage adds 35
flops and one clock gate and no cycle: the detect pass and throughput are
those of release 2.0 at both grades.

Three paths remain. prefetch_value and the product go through the 34-bit add
and the clear select to the 16 sum registers, read_beam and read_imaginary
go through the write decode to the sums' gate enables, and take_beam,
read_beam and prefetch_imaginary go through the 8:1 and 2:1 selects into
prefetch_value. On the first 8.138 ns layout with the prefetch, after the
clock tree (placement estimate, slow corner), the first had +0.366 ns with
0.255 ns of skew, which the routed repair and the sign-off run measure
again, and the other two end on paths that do not show among the failing
ones.

For the last SSS sample of an SSB the loop filter reads the beam's C_re on
step 13 and C_im on step 14, after the writes at the ends of steps 11 and
12, as before. For the sample after it, the take is another window sample or
none, and the held loop update is applied after its phase step, as release
2.0 does.

Lane accumulate
~~~~~~~~~~~~~~~

Each lane adds a product pair to its two 32-bit totals on every step of a
group, and a group's first add starts from the bias. In release 2.0 the
select between the bias and the total stood at the start of the add, and
first_add drove its 64 select inputs through a buffer tree, about 0.6 ns
ahead of the 32-bit carry on the path to the result and total registers.
Placement and sizing left this class 0.275 ns short at the clock tree stage
of the 8.138 ns flow (runs/speed_grade_timing.rst). The total now takes the
bias on the cycle before a group's first add (step_mul with first_mul, which
the correlator qualifies only alongside lane_step), and the add reads the
total alone. That load wins over the last add of the group before, whose sum
goes only to the result register, which takes the add's output directly. The
total register gains a 2:1 select behind the add, about 0.2 ns, so the net
gain is about 0.4 ns. On the first 8.138 ns layout with the change, after
the clock tree, the class had +0.133 ns (u_lane[1].u_lane.total_re[1] to
result_re[31], 0.254 ns of skew). The cycle counts do not change.

Detect pass
~~~~~~~~~~~

The pass counts core_clk cycles: groups of 256 cycles and their switching,
the time stamp at its start, and one stall for each cycle that the
accumulator takes a beam SRAM. Both added stages keep every cycle of release
2.0, and a slower sample rate in core_clk cycles can only lower the number
of accumulator accesses during a pass. The bench configuration (3 lanes)
gives 222,150 cycles at both grades, 5,483 above 650,000 / 3 and within the
7,500 limit. The cycle budget above leaves out the stall term and the time
stamp's handshake on ts_clk, so the worst case of a pass that meets several
beams' windows is not derived. The bench's cases bound it only for their
own timing.

Per-beam phase update
~~~~~~~~~~~~~~~~~~~~~

The requirements fix the phase update to one beam a cycle: an 8:1 select of
the 24-bit phases and increments by select_beam, a 24-bit add, and for the
increment the loop update's 24-bit add and a compare of select_beam with the
held beam. On release 2.0's database at 122.88 MHz its worst path
(select_beam[0] to g_beam[0].increment_value[22]) missed by 0.293 ns, with
0.345 ns of skew between the ungated select_beam and the gated increment
register, on cells that power recovery had downsized against 8.68 ns. The
flow now repairs and recovers against 8.138 ns. On the first 8.138 ns layout,
after the clock tree, the class had +0.131 ns (select_beam[1] to
g_beam[6].phase_value[23], 0.355 ns of skew), so it stays one cycle. If it
did not close, a copy of select_beam on the increment registers' branch
would take the skew off, still within one cycle.

SRAM paths
~~~~~~~~~~

The SRAM read has 6.45 ns of clock to output at the slow corner, 6.77 ns
with the 5% derate. The SRAM clock pins lead the flops' mean by 0.2 ns, so
the capture register at the pins has 8.138 + 0.2 - 0.245 - 6.77 = 1.32 ns at
122.88 MHz for its setup time (about 0.33 ns), the wire from the pin and the
skew to its own clock pin, 0.526 ns less than at 115.2 MHz. On release 2.0's
database this path had 0.182 ns of slack at 122.88 MHz, with 0.206 ns of
skew from the SRAM's clock pin to the capture register's, so the SRAM pin
took its clock about 0.2 ns before the flops' mean but the capture register
about 0.4 ns after it. The capture registers stay at the pins and the 0.2 ns
lead stays. The SRAM inputs come
straight from beam port registers; the early clock costs them 0.2 ns of
setup and gives them 0.2 ns of hold, and they had 2.96 ns of setup slack.

Clock gate enables
~~~~~~~~~~~~~~~~~~

A gate's CLK pin leads its flops by its branch's insertion delay, 0.54 to
0.79 ns at the slow corner, and its latch needs the enable before that
earlier edge. The deepest enables are register decodes, an address compare
and a few levels of AND and OR: on release 2.0's database the worst
(u_packet.reg_addr[6] to u_accumulator.g_count[3]'s gate) had 0.885 ns at
122.88 MHz, 1.411 ns at 115.2 MHz. The two pkt_clk gates fed from the
pkt_in_valid and pkt_out_ready ports have 16.276 - 8.138 - 0.489 - 0.79 =
6.86 ns less the latch setup. The prefetch gate's enable is take_correlate
and four step flops through an OR and an AND.

Clock tree budget
~~~~~~~~~~~~~~~~~

At 8.138 ns the skew between a late launch and an early capture is setup
lost: on release 2.0's database at 122.88 MHz every failing path class had
0.23 to 0.40 ns of it, from control flops on the late end of the ungated
register tree into gated datapath registers. The plan holds every domain's
insertion delay to 2.6 ns and its skew, SRAM clock pins included, to 0.5 ns,
0.1 ns inside the limits at every corner. make clock-report judges the
limits and these budgets on the final database.

Insertion delay. The rebalancing steps set the core_clk target at the
latest group on the fitted placement estimate after the deepest gates hang
higher, and step 6 lets a gated branch end up to 0.15 ns past it.
Legalizing the delay cells and the timing repair that follow widen the span
on the estimate, and routing then moves single branches by up to about 0.2
ns either way. The other domains are matched at their means to the slowest
mean, pkt_clk 0.14 ns later. On the release 3.3 layout, at the slow corner
on sign-off's parasitics, core_clk ends at 2.600 ns (func) and 2.619 ns
(shift): over the budget by less than 0.5 ps in functional mode and by 19
ps in shift mode, within the 2.7 ns limit. The shift-mode means lie within 0.099 ns of each
other at the slow corner (0.073 ns at typical and 0.064 ns at fast), inside
the plan's 0.2 ns.

Skew. The core_clk sinks run from the SRAM clock pins, which lead the
flops' mean by 0.21 to 0.27 ns, to a gated branch that step 6 delays. With
the leaves of each group balanced, the ungated register tree no longer sets
the earliest flop. On the release 3.3 layout core_clk's sinks spread 0.512
ns at the slow corner (flops alone 0.388 ns), 12 ps over the budget and
within the 0.6 ns limit; the SRAM pins' lead sets the excess.

Release 3.2's layout measured core_clk at 2.592 ns (func) and 2.605 ns
(shift) with a skew of 0.453 ns and shift-mode means 0.223 ns apart.
Release 3.1's layout, balanced on the Metal4 and Metal5 layer values,
measured core_clk at 2.719 ns (func) and 2.736 ns (shift) with a skew of
0.600 ns; release 3.0's at 2.568 ns and 0.503 ns (runs/release_3_0.rst,
runs/release_3_1.rst, runs/release_3_2.rst).

Modes and scan
--------------

In shift mode (test_mode = 1, scan_en = 1) every domain's clock mux selects
scan_clk, the reset synchronizers hold their outputs released and every
clock gate is enabled. Every flop is a scan flop. Chains stay inside one
clock domain and hold at most 270 flops, leaving room under the 300-flop
limit. No chain ends on the first stage of a synchronizer.
