Sextans-SSB interface
=====================

Sextans-SSB is seen from outside through one sample port, one time port, two
packet ports and the clock, reset and test pins. Every configuration register
is reached by packets on the packet-in port, and every result leaves on the
packet-out port. This document gives what you see at the ports and registers,
in enough detail to verify the block from it. The numbers that the
computations use are in the specification (the plan), section
"Signal processing".

Ports
-----

=================== ===== ====== ========== ==========================================
Port                Width Dir    Clock      Function
=================== ===== ====== ========== ==========================================
core_clk            1     in     \-         main clock, 115.2 MHz
pkt_clk             1     in     \-         packet clock, core_clk divided by 2
rx_clk              1     in     \-         sample clock, 30.72 MHz, asynchronous
ts_clk              1     in     \-         time clock, 10 MHz, asynchronous
scan_clk            1     in     \-         shift clock, 25 MHz, shift mode only
core_rst_n          1     in     async      core domain reset, active low
pkt_rst_n           1     in     async      packet domain reset, active low
rx_rst_n            1     in     async      sample domain reset, active low
ts_rst_n            1     in     async      time domain reset, active low
sample_i            12    in     rx_clk     in-phase sample, two's complement
sample_q            12    in     rx_clk     quadrature sample, two's complement
sample_valid        1     in     rx_clk     sample_i and sample_q hold a sample
gps_time            32    in     ts_clk     GPS second that the next 1PPS edge marks
gps_pps             1     in     ts_clk     1PPS, rising edge marks the second
pkt_in_data         32    in     pkt_clk    packet-in word
pkt_in_valid        1     in     pkt_clk    packet-in word is valid
pkt_in_first        1     in     pkt_clk    packet-in word is a header
pkt_in_ready        1     out    pkt_clk    block accepts a packet-in word
pkt_out_data        32    out    pkt_clk    packet-out word
pkt_out_valid       1     out    pkt_clk    packet-out word is valid
pkt_out_first       1     out    pkt_clk    packet-out word is a header
pkt_out_ready       1     in     pkt_clk    receiver accepts a packet-out word
test_mode           1     in     static     1 selects scan_clk on every domain
scan_en             1     in     scan_clk   1 shifts the scan chains
scan_in             36    in     scan_clk   scan chain inputs
scan_out            36    out    scan_clk   scan chain outputs
=================== ===== ====== ========== ==========================================

A word moves on a packet port at a rising pkt_clk edge where valid and ready
are both 1. The sender holds data, valid and first stable while valid is 1
and ready is 0. Ready may change at any time. The block never lowers
pkt_out_valid before the word is taken.

A sample is taken at a rising rx_clk edge where sample_valid is 1. The
nominal rate is one sample every four rx_clk cycles (7.68 Msps). The block
takes samples without drops in bursts of up to 4 on consecutive rx_clk
cycles, provided that any n consecutive rx_clk cycles hold at most 4 + n/4
samples.

gps_time and gps_pps are sampled on ts_clk. gps_time must be stable from one
ts_clk cycle before the rising gps_pps edge until one cycle after it.

In functional mode test_mode and scan_en are 0. In shift mode both are 1,
every domain runs on scan_clk and no SRAM is written. Capture is not a
supported mode.

Packets
-------

Every packet starts with a header word, marked by first = 1, followed by
the number of payload words that its length field gives. The header has the
same layout in both directions.

====== ======== =====================================================
Bits   Field    Meaning
====== ======== =====================================================
31:28  type     packet type, from the tables below
27:24  unit     target unit of a register access, else 0
23:16  address  register address, or the beam mask of a detect command
15:0   length   number of payload words that follow
====== ======== =====================================================

Packets in
~~~~~~~~~~

==== ========= ====== ===============================================================
Type Name      Length Action
==== ========= ====== ===============================================================
1    write     1      writes the payload word to register (unit, address)
2    read      0      reads register (unit, address), answered by a read reply
3    reference 256    loads the reference SRAM, payload word n is reference tap n
4    detect    0      starts a detect pass over the beams set in the mask
5    status    0      answered by a status packet
==== ========= ====== ===============================================================

A packet whose type is not in the table, whose length differs from the
table, or whose unit or address does not exist is discarded whole, and the
error count of the status packet is incremented. The unit and address
fields of reference and status headers, and the unit field of a detect
header, are not read. A header arriving before
the previous packet is complete ends that packet, which is discarded and
counted in the same way. A write or read to a unit that is not idle waits
with pkt_in_ready low until the unit grants it (see "Idle and grants"). A
detect command while a pass is running waits in the same way.

Packets out
~~~~~~~~~~~

==== ============ ====== ===================================================
Type Name         Length Sent
==== ============ ====== ===================================================
8    result       6      once for each beam of a detect pass, in beam order
9    read reply   1      for each read packet
10   status       3      for each status packet
11   pass end     1      after the last result of a pass, or for a refused pass
==== ============ ====== ===================================================

The unit field of a result holds the beam index. The unit and address fields
of a read reply repeat those of the read. Other headers out carry 0 in the
unit and address fields.

Result payload:

==== ====== ===============================================================
Word Bits   Field
==== ====== ===============================================================
1    9:0    PCI, 3 x N_ID1 + N_ID2
1    11:10  N_ID2 of the PSS peak
1    21:16  timing offset tau of the PSS peak, in samples
1    24     detected: the buffer is valid and SINR reached the threshold
1    25     buffer valid: the beam's valid flag was set at the start
1    26     overlap: an SSB of this beam was written during its computation
1    27     time valid: the time stamp follows a true 1PPS edge
1    28     holdover: the tick count had reached 10,000,000
2    9:0    SS-RSRP, L2 of the PSS peak power, unsigned, 1/16 units
2    25:16  SS-SINR, signed, 1/16 units of log2
3    9:0    SSS metric, L2 of the best SSS sum power, 1/16 units
3    20:16  SSS shift used for the bin store
3    31:24  SSB count of the beam at the start of its computation
4    23:0   frequency offset, the beam's phase increment when the result
            is sent, signed
5    31:0   GPS second of the time stamp
6    23:0   tick count of the time stamp, 100 ns units
==== ====== ===============================================================

Unused bits are 0. A beam whose valid flag is clear is reported with every
field of words 1 to 3 at 0, except word 3 bits 31:24, and with flags buffer
valid = 0 and detected = 0. Its buffer is not read. The frequency offset and
the time stamp are filled in for every beam. 1 dB is 16 / 3.0103 = 5.315
units of SS-RSRP or SS-SINR.

Status payload:

==== ====== ===============================================================
Word Bits   Field
==== ====== ===============================================================
1    15:0   sample drop count, saturating
1    31:16  accumulator saturation count, saturating
2    0      reference loaded
2    1      timeline armed
2    2      timing lost since the timeline was last armed
2    3      detect pass running
2    15:8   beam valid flags
2    23:20  number of correlator lanes (LANES)
3    15:0   packet error count, saturating
3    31:16  refused detect count, saturating
==== ====== ===============================================================

A core reset clears the packet error count and the refused detect count,
which are kept in the core domain. A pkt reset leaves them unchanged.

Pass end payload: bits 7:0 are the beam mask of the pass, bit 8 is 1 when the
pass was refused. A pass is refused, with no result packets, while the
reference is not loaded. A detect command with mask 0 runs a pass without
results, which sends only its pass end packet. The pass end of a pass that is
not refused is sent only once the pass's time stamp has arrived.

Registers
---------

Each unit holds its own registers. Addresses are per unit. A field is
taken from the low bits of the payload word, and reads as 0 above its width
(increments and phases read as 24-bit values, not sign-extended). Reading a
write-only field gives 0. A write to a read-only address is taken without
effect. An address that is not in the tables is a packet error.

Rotator (unit 0)
~~~~~~~~~~~~~~~~

========= ====== ====== ========= ===================================================
Address   Bits   Access Reset     Field
========= ====== ====== ========= ===================================================
0x00-0x07 23:0   RW     0         increment of beam 0 to 7, signed, 2^-24 turn per sample
0x08-0x0F 17:0   RW     see below start of the PSS window of beam 0 to 7, sample index
0x10      9:0    RW     548       SSS window offset from the PSS window start
0x11      17:0   RW     153599    last sample index of the period
0x12      17:0   W      \-        arms the timeline: index of the next sample
0x12      17:0   R      0         index of the next sample
0x12      24     R      1         timeline armed
0x12      25     R      0         timing lost
0x18-0x1F 23:0   R      0         phase of beam 0 to 7, 2^-24 turn
========= ====== ====== ========= ===================================================

The PSS window of beam b starts at reset at index 1024 x b. Each window
start must not exceed the period's last index, and the SSS offset plus 255
must be below the period. Change the period only before an arm write, which
then sets the index of the next sample. The loop filter also writes the
increments (see the specification). A write to the
increment of a beam replaces it, and the next phase update uses it.

Accumulator (unit 1)
~~~~~~~~~~~~~~~~~~~~

========= ====== ====== ===== ===================================================
Address   Bits   Access Reset Field
========= ====== ====== ===== ===================================================
0x00      2:0    RW     3     forgetting shift k, factor 1 - 2^-k (k = 0 adds nothing old)
0x00      8      RW     1     loop filter enabled
0x00      23:16  RW     3     loop gain
0x01      7:0    W      \-    clears the valid flags and SSB counts of the beams set
0x01      7:0    R      0     valid flags of beams 0 to 7
0x02      15:0   R      0     saturation count
0x08-0x0F 7:0    R      0     SSB count of beam 0 to 7
========= ====== ====== ===== ===================================================

A write to address 0x00 that changes k clears every valid flag and SSB count.
The reset loop gain, 3, is 0.44 of the gain that corrects a phase error in
one step at the reset period (see the specification). Releases 1.0 and 1.1
reset it to 16, which is above twice that gain, so the loop did not settle at
the reset period.

Correlator (unit 2)
~~~~~~~~~~~~~~~~~~~

======= ====== ====== ===== ===================================================
Address Bits   Access Reset Field
======= ====== ====== ===== ===================================================
0x00    5:0    RW     10    SSS shift adjustment, signed
0x01    0      R      0     reference loaded
0x02    9:0    RW     53    detection threshold on SS-SINR, signed, 1/16 units
======= ====== ====== ===== ===================================================

The reset threshold, 53, is 10 dB. The reset SSS shift adjustment, +10,
keeps every DFT bin of a settled buffer within the bin store when the
reference load uses the full 5-bit scale, so a detect pass from reset needs
no correlator write. Releases 1.0 and 1.1 reset the adjustment to 0.

Idle and grants
---------------

A unit takes a register write only while it is idle, and grants it only if it
will stay idle until the write is complete. Reads wait in the same way.
The rotator and accumulator follow the sample timeline. They stop being idle
2 samples before the start of any beam's PSS window, once the index of the
next sample is (start - 2) modulo the period, and become idle again when that
beam's loop update has been written, or straight after its SSS window where
no loop update is made. The rotator is idle only while the accumulator is
idle too. While the timeline is not armed both are idle. After a core reset,
and after a write that arms the timeline, both stay idle until they take
their first sample, since no SSB can be in progress before it. The correlator
is idle while no detect pass runs and no reference load is open.

Requests that meet
------------------

========================================== ==================================================
Case                                       Outcome
========================================== ==================================================
accumulator and correlator on one beam     the accumulator takes the SRAM, the pass stalls
SRAM in one cycle                          one cycle and loses nothing
an SSB of a beam during that beam's        the result is sent with overlap = 1. PCI,
computation in a pass                      N_ID2, tau, detected, SS-RSRP, SS-SINR, SSS
                                           metric and SSS shift then hold no defined
                                           value. Buffer valid, SSB count, frequency
                                           offset and the time stamp keep their meaning.
configuration write and loop update        cannot meet: the write waits while the rotator
on one increment                           is busy, and the loop update comes before idle
write to the increment as an SSB ends      waits until the beam's loop update is written,
                                           then replaces the updated increment
write to the increment as an SSB starts    a write granted before the busy window takes
                                           effect for every sample of that SSB; a later one
                                           waits until the SSB's loop update is written
reference load and detect pass             the header and the first payload words of a
                                           load can be taken during a pass, and the rest
                                           wait with pkt_in_ready low until the pass has
                                           ended. A detect command waits while a load is
                                           open.
detect command before the reference        the pass is refused, with a pass end packet
is loaded                                  with bit 8 set
detect command for a beam whose valid      that beam is reported as not detected,
flag is clear                              without reading its buffer
two beams' windows that overlap            the lower beam index takes the samples that both
                                           windows hold. The other beam still takes the
                                           samples that only its own windows hold, but its
                                           SSB is not completed (its valid flag is not set
                                           by it).
========================================== ==================================================

Reference loading
-----------------

The reference loaded flag is cleared when the header of a reference packet
is accepted and set only after its 256th payload word has been written. A
reference packet that is ended early, by a header or by a reset, leaves the
flag clear, so passes are refused until a complete load. A new complete load
is always possible.

Resets
------

Each domain has its own reset input. A reset is asserted asynchronously and
released on the second rising edge of its own clock after the input rises.
No port accepts a transfer while the logic behind it is in reset:
pkt_in_ready is 0 and pkt_out_valid is 0 while either core_rst_n or
pkt_rst_n is low, and samples offered while either rx_rst_n or core_rst_n is
low are dropped and counted. The drop count clears only while both are low,
and its clear ends like a reset, on the second rising rx_clk edge after
either pin rises.

================ ================================================================
Reset alone      Effect on the rest of the block
================ ================================================================
core_rst_n       Every register and count of the core domain returns to its reset
                 value, the valid flags and the reference loaded flag clear, and
                 a pass in progress ends with no further packets. The packet unit
                 abandons the packets in progress in both directions. A packet out
                 that was partly sent is not completed. The receiver must discard
                 it when the next first = 1 arrives. After the reset the parser
                 discards words until a header. The sample FIFO's write side
                 sees the release through its own synchronizers. The first
                 sample that it takes is the one offered at the fifth
                 rising rx_clk edge after core_rst_n rises, and samples offered
                 before that edge are dropped and counted.
pkt_rst_n        The packet in progress in each direction is abandoned as for
                 core_rst_n, and a reference load in progress is ended with the
                 reference loaded flag clear. Every packet out that is queued or
                 being built, read replies and status included, is discarded, and
                 a write or read waiting for a grant is dropped. The core domain
                 and its registers are otherwise unchanged, and a detect pass in
                 progress runs on and sends its remaining results after the reset.
rx_rst_n         The sample FIFO empties at both ends. When samples arrive again,
                 the core domain discards its current SSB, clears every valid flag
                 and SSB count, sets timing lost, and disarms the timeline, so no
                 buffer is written until the timeline is armed again by a write to
                 rotator address 0x12. Phases do not advance while the timeline is
                 not armed.
ts_rst_n         The time stamp's second and tick count return to 0 and time valid
                 clears until the first rising gps_pps edge after the reset. A reset
                 released while gps_pps is high makes no edge. A snapshot in flight
                 completes with the values after the reset.
================ ================================================================

The first transfer after a reset ends may be made in the first cycle in which
the port's ready is 1. After an rx reset alone, a sample offered in the first
rx_clk cycle after the reset synchronizer releases is accepted. After a core
reset, the first sample is taken as the core_rst_n row gives.

A reset can be asserted and released while its domain's clock is stopped.
The domain then leaves reset on the second rising edge after its clock starts
again. For core_rst_n, ts_clk must run for at least three cycles (300 ns)
after the input falls, so that the ts_clk side of the time stamp passes
through its own link reset before the first detect pass after the core reset
can start. That pass needs a complete reference load first, which takes at
least 257 pkt_clk cycles (4.46 us) after the core domain leaves reset.

Release 1.0 handled a core reset with core_clk stopped differently. Its core
side learned of the time side's link reset only by sampling it with core_clk,
so a core reset asserted and released while core_clk was stopped and ts_clk
ran, for more than a few ts_clk cycles, left the time stamp handshake in
reset, and every later detect pass waited for its time stamp indefinitely.
Release 1.1 clears the core side's synchronizer of the time side's link flag
with the core reset, so the core side waits for the time side's link to come
up again after every core reset.

Time stamps
-----------

At the rising edge of gps_pps the second is loaded from gps_time and the tick
count restarts at 0. The count advances by one on each ts_clk cycle and stops
at 2^24 - 1. Holdover is set when the count reaches 10,000,000 and cleared at
the next 1PPS edge. A detect pass takes one time stamp when it starts, and
every result of the pass carries it.

The time that the port held at a rising ts_clk edge is counted as follows.
The tick count is 0 at the first edge that samples gps_pps high and grows by
one at every later edge, and the second is the gps_time sampled at that same
edge. After ts_rst_n rises, the tick count is 0 at the first rising ts_clk
edge and the second stays 0 until the next 1PPS edge.

Snapshot latency
~~~~~~~~~~~~~~~~

A pass starts at the rising core_clk edge at which the correlator grants its
detect command (edge G below). The snapshot then crosses into ts_clk by a
toggle and comes back by a toggle:

========= ======== =========================================================
Edge      Clock    Action
========= ======== =========================================================
G         core_clk the correlator leaves idle and registers the snapshot
                   request
G + 1     core_clk the request is marked pending
G + 2     core_clk the request register toggles
T1        ts_clk   first synchronizer stage takes the toggle (first edge at
                   or after G + 2)
T2        ts_clk   second synchronizer stage
T3        ts_clk   third stage, which keeps a request cleared by a core reset
                   from arriving before that reset
T4        ts_clk   the holding register takes second, tick count, time valid
                   and holdover, and the acknowledgement toggles
C1 to C3  core_clk two synchronizer stages and a register take the
                   acknowledgement (first three edges after T4)
C4        core_clk the stamp registers load from the holding register
========= ======== =========================================================

gps_pps is registered once before the 1PPS edge detector, so the tick counter
holds the time of each edge from the edge after it on. The holding register
therefore takes at T4 the time that the port held at T2. The stamp is the
second and tick that the time port held at the k-th ts_clk rising edge after
the request toggles, where k is in {2, 3} and the first edge at or after the
toggle counts as 1. k is 2 when the first stage takes the toggle at T1. k is
3 when the toggle falls in the first stage's setup and hold window at T1 and
the stage settles to the old value, which is the spread of one ts_clk period
that the asynchronous crossing allows. That window is taken as the 9.5 ns up
to and including T1, which covers the 8 ns bound on the request path into the
first stage, the 0.43 ns by which core_clk can reach its latest flop after
ts_clk reaches its earliest, and the stage's setup time at the slow corner.

At 115.2 MHz core_clk and 10 MHz ts_clk these give:

================================================ =================================
Interval                                         Time
================================================ =================================
grant to request toggle                          2 core_clk cycles, 17.36 ns
request toggle to T1                             0 to 100 ns
request toggle to the stamped edge               100 to 200 ns (k = 2),
                                                 200 to 300 ns (k = 3)
request toggle to the capture edge               300 to 400 ns (k = 2),
                                                 400 to 500 ns (k = 3)
capture edge to the stamp in core_clk (C4)       26.04 to 34.72 ns
request toggle to the stamp in core_clk          326 to 435 ns (k = 2),
                                                 426 to 535 ns (k = 3)
================================================ =================================

The first result of a pass is sent only once the stamp has arrived, so a pass
over beams whose valid flags are clear cannot report faster than this.

When the grant takes place depends on what the block holds when the detect
header arrives:

- In an idle block (no earlier packet waiting for its grant or for its reply
  to be queued, no pass running and no reference load open), the grant edge G
  is the third core_clk edge after the pkt_clk edge that takes the header. The
  request then toggles 5 core_clk cycles (43.40 ns) after that edge.
- Right behind a complete reference load, G is the sixth core_clk edge after
  the edge that takes the load's last word, or the third after the detect
  header, whichever is later.
- Behind a read or status packet, G is the second core_clk edge after the
  last word of its reply enters the transmit queue. Behind a running pass, G
  is the second edge after the last word of that pass's pass end packet
  enters it. Neither moment shows at the ports, because a stalled receiver
  keeps words in the queue.

To know the stamped edge from the ports alone, send the detect command into
an idle block, for example after the reply to your last read has arrived and
the previous pass has sent its pass end packet.

A ts reset that begins between the request toggle and the capture edge T4
clears the request on both sides. The core side then toggles it again on the
third rising core_clk edge after the third rising ts_clk edge that follows the
rise of ts_rst_n, and the stamp holds the time after the reset. A ts reset
that begins in the few core_clk cycles after T4 either lets the stamp through
or clears the request in the same way.
