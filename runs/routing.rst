Detailed routing, hold on extracted wires
=========================================

The first detailed route took the global routes of the Han-Carlson run
(groute at e644606) to zero violations in four passes, with 8 threads, in
945 s and 4.2 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12426.
   [INFO DRT-0199]   Number of violations = 2001.
   [INFO DRT-0199]   Number of violations = 1501.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 2867247 um.
   Total number of vias = 363392.

Antenna checking found 11 nets after it. One repair (17 diodes, 2 jumpers)
and a second route left 3, which the stage then reported and kept, so it now
repairs and routes again up to three times. Fill and streaming took 39 s.

On that database the project's reports, which extract the routed wires with
the platform's rules one corner at a time, passed every clock target and
missed hold at the fast corner:

.. code-block:: text

   hold: worst slack -0.067 ns, total negative -1.574 ns, 61 violating endpoints
     -0.067 ns at u_packet.input_queue[1][15]$_DFFE_PP_/D
   FAIL worst hold slack -0.015 ns at fast in shift mode
     -0.015 ns at u_packet.reg_wdata[8]$_DFFE_PN0P_/SCD

Global-route repair had left these at +0.05 ns. The failing functional paths
are pkt_clk to core_clk crossings, which carry 0.4 ns of hold uncertainty for
the divider offset, and the extracted pkt_clk tree came out 0.17 ns ahead of
core_clk, 0.12 ns more than the estimate had it. The shift-mode ones are scan
links that lost about 0.07 ns. The global-route stage now repairs hold with a
0.1 ns margin, and with 0.12 ns more uncertainty on the two crossings than the
constraints give. A margin of 0.2 ns everywhere was tried first and stopped
at once: it found 7,996 endpoints to repair.

The second route, in a separate build from the same clock-tree database, took
1,566 s and 4.4 GB, with three antenna rounds (10, 2, then 0 nets):

==================================  ===============  =============
Extracted, project's reports        first route      second route
==================================  ===============  =============
hold slow, func / shift (ns)        0.101 / 0.101    0.225 / 0.104
hold typical, func / shift (ns)     0.043 / 0.041    0.119 / 0.053
hold fast, func / shift (ns)        -0.067 / -0.015  0.042 / 0.012
hold buffers and delay cells        0.72%            1.27%
core_clk insertion slow, max (ns)   2.495            2.464
core_clk skew slow, all sinks (ns)  0.391            0.371
domains matched, shift, slow (ns)   0.182            0.163
core/pkt crossing skew, slow (ns)   0.309            0.301
detailed-route violations           0                0
antenna violations                  3                0
==================================  ===============  =============

Setup on the first route, extracted, was +0.476 ns at slow in functional mode.
Sign-off of the first route passed drc, lvs, routing, placement, grid, power,
drop, clocks and setup, and failed hold at fast (-0.024 and -0.005 ns), the
three antenna nets, five electrical limits and the rtl comparison. The rtl
comparison failed on naming: synthesis had widened the bin store's 127 words
of 16 bits into two registers of 1,024 and 1,008 bits, so ``store[1][0]`` named
a different bit than in the RTL. The electrical misses were slews and loads on
extracted wires (2.833 ns against 2.507, 650 fF against 600), a hold buffer
driving an SRAM address at 0.508 ns against the typical corner's 0.476, and
the ts_clk tree's root driving 32 clusters against the fanout limit of 8. The
next run maps memories before synthesis widens them, repairs slew and load
with 20% margin after hold repair, and splits tree nets over 8 loads.
