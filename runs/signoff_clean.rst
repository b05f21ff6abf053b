Whole sign-off from a clean checkout
====================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone with an empty
build folder, from 01:17:56 to 03:22:29 UTC on 2026-12-21 (2 h 05 min, 8
threads): synthesis, floorplan, placement, clock trees, global and detailed
routing, the two ECO rounds, fill and GDS, then the whole
``signoff run signoff/sextans_ssb.toml --record`` and the project's own
checks. The clone was made at commit c331f2e. Two later commits were pulled
into it during the run, each before any stage that reads its files had
started: 8b9ec43 (flow/eco.tcl, before the first ECO round) and 89f7e19
(the pending list emptied, before sign-off). Each stage hashes the content
of its inputs, so every stage ran on the files of commit 89f7e19. The detailed-route
stage's report equalled, byte for byte, that of the development build
folder, built at the same thread count.

Verdict: ``SIGNOFF PASS sextans_ssb: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record`` (record is not applicable in a run that
records; runs/signoff.csv holds its figures). ``make signoff`` exited 0,
own checks passed.

Stage times: synthesis 39 s, floorplan 12 s, global placement 388 s,
placement 149 s, clock trees 471 s, global route 711 s, detailed route
1,247 s, extraction 21 s, ECO rounds 874 s and 458 s, finish 81 s; sign-off
about 45 minutes, of which DRC took 2,437 s.

ECO rounds (flow's extraction as sign-off takes it):

.. code-block:: text

   before the ECO:  slow setup -0.549 hold 0.182, fast setup 5.132 hold 0.013, 6 slew and 6 capacitance pins
   after round 1:   slow setup  0.109 hold 0.132, fast setup 5.153 hold 0.017, 0 and 0; 91 cells, 186 nets routed again
   after round 2:   slow setup  0.168 hold 0.196, fast setup 5.153 hold 0.060, 0 and 0;  6 cells,  12 nets routed again

Worst path of each mode, corner and check (sign-off's timing reports):

.. code-block:: text

   func  slow_1p08V_125C  setup  0.1684  u_accumulator.read_beam[1] -> u_accumulator.g_sum[0].im_value[33]
   func  slow_1p08V_125C  hold   0.1958  u_sss_search.store[38][15] -> u_beam_port[0].u_port.request_addr[8]
   func  typ_1p20V_25C    setup  3.4383  u_accumulator.read_beam[1] -> u_accumulator.g_sum[0].im_value[33]
   func  typ_1p20V_25C    hold   0.1252  u_accumulator.g_sum[7].re_value[26] -> u_accumulator.g_sum[6].im_value[29]
   func  fast_1p32V_m40C  setup  5.1534  u_accumulator.read_beam[1] -> u_accumulator.g_sum[0].re_value[33]
   func  fast_1p32V_m40C  hold   0.0601  u_accumulator.g_sum[6].re_value[32] -> u_accumulator.g_sum[6].im_value[31]
   shift slow_1p08V_125C  setup  6.1389  u_packet.out_port_valid -> pkt_out_valid
   shift slow_1p08V_125C  hold   0.1959  u_sss_search.store[38][15] -> u_beam_port[0].u_port.request_addr[8]
   shift typ_1p20V_25C    setup  6.9277  u_packet.out_port_valid -> pkt_out_valid
   shift typ_1p20V_25C    hold   0.1251  u_accumulator.g_sum[7].re_value[26] -> u_accumulator.g_sum[6].im_value[29]
   shift fast_1p32V_m40C  setup  7.3768  u_packet.out_port_valid -> pkt_out_valid
   shift fast_1p32V_m40C  hold   0.0601  u_accumulator.g_sum[6].re_value[32] -> u_accumulator.g_sum[6].im_value[31]

Clock trees (scripts/clock_report.tcl on the final database with
sign-off's SPEF of each corner; insertion is the latest sink, skew spans
all sinks with the SRAM clock pins):

.. code-block:: text

   mode  corner  core_clk ins/skew  pkt_clk      rx_clk       ts_clk       core->pkt  pkt->core  matched
   func  slow    2.449 / 0.463      2.133/0.056  2.208/0.223  2.067/0.050  0.234      0.259
   func  typ     1.559 / 0.282      1.361/0.037  1.451/0.163  1.331/0.037  0.238      0.231
   func  fast    1.084 / 0.200      0.929/0.027  1.017/0.125  0.916/0.030  0.255      0.254
   shift slow    2.469 / 0.463      2.152/0.056  2.232/0.223  2.087/0.050                         0.187
   shift typ     1.569 / 0.282      1.368/0.037  1.461/0.163  1.338/0.037                         0.124
   shift fast    1.092 / 0.200      0.937/0.027  1.027/0.125  0.925/0.030                         0.087

Limits: insertion 2.7 ns, skew 0.6 ns, core/pkt skew at the crossing flops
0.6 ns with the divider offset of 0 to 0.35 ns, domains matched within
0.2 ns in shift mode.

Other figures of the run:

- Hold buffers and delay cells: 1.10% of standard-cell area
  (scripts/hold_report.tcl, every mode and corner), limit 8%.
- Global route: 0 overflowed places; 690 antenna diodes at SRAM pins.
- Routing: 0 opens, 0 shorts, 0 rule violations, no net above Metal5;
  2,891,037 um of wire, 365,647 vias. Antenna: PASS.
- DRC: 0 violations from the kit's deck (862 rules, density not checked;
  the SRAMs are black boxes). LVS: PASS, 0 opens, 0 shorts, 0 port faults.
- Power 39.33 mW on the workload run at typical; static IR drop 0.122% on
  VDD (1.47 mV) and 0.103% on VSS (1.23 mV), fed over the 20 TopMetal2 pin
  shapes of each net.
- Cells: 39,645 logic cells in the synthesized netlist, buffers and ties
  aside (50,955 in all); 55,436 standard cells routed, 980,723 um2, 60.97%
  utilization with the SRAMs. Die 1857.12 x 1512.00 um (2,807,965 um2), core
  1836.96 x 1489.32 um.
- Scan flush: 36 chains, longest 229 flops, each clock tree shifting exactly
  its own chains. Four-state reset check: no unknown control output on the
  synthesized or the final netlist.
