Post-route ECO
==============

The second whole sign-off run missed setup at the slow corner by 0.382 ns,
and the flow after it (commit 706d698) by 0.549 ns in sign-off's timing
(``signoff run --only parasitics,slack,electrical,clocks,rtl``), while the
flow's own timing of the same routed database read +0.110 ns. The miss sat
on weak cells that drive long routed wires: on the worst path an a22oi_1
drove 136 fF with a 1.76 ns slew and a nand3_1 164 fF with 2.21 ns, from
u_accumulator.acc_read[7] to u_correlator.cor_read[5]. Six pins were over
the slew limit (worst 2.919 ns against 2.507) and five over the capacitance
limit (worst u_timestamp.stamp_second[27]/Q, 377.9 fF against 300).

Cause of the gap
----------------

Sign-off extracts with 20 ohm per via cut (22 on contacts), and scales the
extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one;
the flow extracted at nominal capacitance with the platform's 2 ohm vias.
flow/eco_lib.tcl now extracts the same way: its SPEF read 0.549 ns of setup
miss and 0.013 ns of fast hold slack on that database, the figures that
sign-off gave to the picosecond.

The ECO stage
-------------

flow/extract.tcl extracts the routed database in a session of its own,
since extraction rewrites the router's wires in memory. In the first
attempt, which extracted in the ECO session, the detailed router then read
diagonal wires at SRAM and port pins (DRT-1010) and, with those nets
routed again, met 386,427 violations in its first pass: it was stopped.

flow/eco.tcl then, on that SPEF: repair_design with 20% slew and
capacitance margin, repair_timing for setup with 0.15 ns margin and for
hold with 0.05 ns, repair_design again, legalization of new and resized
cells only (the rest locked), the wires of every net whose pins or cells
changed destroyed, incremental global routing, detailed routing, up to
three rounds of antenna repair, and a fresh extraction for the report and
the next round. make runs two rounds (eco1, eco).

Results on the routed database of commit 706d698 (flow's extraction as
sign-off takes it; setup at slow, hold at fast):

================================================ ======== ======= ========================== =========
Run                                              Setup    Hold    Slew / capacitance pins    Changed
================================================ ======== ======= ========================== =========
before the ECO                                   -0.549   0.013   6 / 6
round 1, new nets without a wire estimate        +0.030   0.059   9 / 4                      94 cells
round 2 of the same                              +0.142   0.059   0 / 1                      17 cells
round 1, placement estimate beneath the SPEF     +0.109   0.017   0 / 0                      91 cells
================================================ ======== ======= ========================== =========

Without an estimate, the repairs sized the buffers that they inserted
against no wire (EST-0027), and a new buffer drove 0.48 pF with a 3.0 ns
slew until round 2 mended it. Sign-off (``--only
parasitics,slack,electrical,clocks,antenna``) on the two-round result of
the first kind, after fill and GDS, gave setup +0.142 ns at slow, hold
+0.059 ns at fast, antenna, parasitics and clocks PASS, and one capacitance
pin (wire34278/X, 326.6 fF against 300), the same pin that the flow's own
count gave. Commit 8b9ec43 puts the placement estimate beneath the SPEF in
both rounds. Each round took 14 to 17 minutes on 8 threads, most of it in
detailed routing and the antenna rounds (13 nets broke the antenna rule
after round 1's routing, repaired in two rounds).
