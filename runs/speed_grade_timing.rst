Release 2.0 at 122.88 MHz
=========================

Before any change for the faster grade, release 2.0's final database
(commit b15261d, the clean-checkout release build) was timed with its own
sign-off parasitics at 122.88 MHz: core_clk 8.138 ns with 0.245 ns of setup
uncertainty, pkt_clk 16.276 ns with 0.489 ns, packet port budgets of 8.138 and
7.325 ns, each corner in a session of its own. You can repeat it with
scripts/grade_timing.tcl, one session per mode and corner, and
scripts/grade_summary.py on its outputs, for example:

.. code-block:: text

   SSB_DATABASE=<release build>/sextans_ssb/final.odb SSB_SPEF=<release build>/signoff/full/parasitics/slow_1p08V_125C.spef \
   SSB_CORNER=slow SSB_MODE=func SSB_GRADE=122m88 SSB_REPORT=func_slow.tsv openroad -exit scripts/grade_timing.tcl

Worst setup per mode and corner
-------------------------------

===== ====== ========== ========== ===================
Mode  Corner WNS (ns)   TNS (ns)   Failing endpoints
===== ====== ========== ========== ===================
func  slow   -0.440     -34.713    228
func  typ    +2.799     0          0
func  fast   +4.586     0          0
shift slow   +7.043     0          0
shift typ    +7.431     0          0
shift fast   +7.648     0          0
===== ====== ========== ========== ===================

The same database and parasitics at 115.2 MHz gave +0.086 ns at the slow
corner, as signed off. Shift mode runs on scan_clk alone, and hold checks
compare launch and capture on the same edge, so neither depends on the
grade; hold was not timed again here.

Failing endpoints
-----------------

All 228 failing endpoints are core_clk to core_clk at the slow corner. The
skew column is the launch register's clock arrival less the capture
register's, which a setup check loses.

================================ ========= ========== ========== =========== ================================================================
Path class                       Endpoints Worst (ns) Total (ns) Mean skew   Worst path
================================ ========= ========== ========== =========== ================================================================
lane multiply-accumulate         2         -0.440     -0.864     0.258       u_lane[0].u_lane.first_add to result_re[13]
accumulator step decode          43        -0.356     -7.158     0.322       u_accumulator.step[2] to u_packet.reply_data[21]
accumulator read-modify-write    122       -0.334     -21.050    0.227       u_accumulator.read_imaginary to g_sum[7].im_value[29]
per-beam phase update            52        -0.293     -5.156     0.331       u_rotator.select_beam[0] to g_beam[0].increment_value[22]
other                            9         -0.104     -0.483     0.334       u_packet.input_read[0] to u_packet.reg_write
================================ ========= ========== ========== =========== ================================================================

By unit of the endpoint: u_accumulator 129 (worst -0.334 ns), u_rotator 82
(-0.344 ns, step decode into rotated_end and the phase update), u_packet 15
(-0.356 ns), u_lane[0] 2 (-0.440 ns).

The worst path of each class, failing or not:

============================== =========== ========== =============================================================
Class                          Slack (ns)  Skew (ns)  Worst path
============================== =========== ========== =============================================================
SRAM read to capture register  +0.182      0.206      u_beam_port[7] A_DOUT[27] to rdata[27]
SRAM inputs                    +2.960      0.471      u_beam_port[7] request_wdata[14] to A_DIN[14]
accumulator read-modify-write  -0.334      0.274      read_imaginary to g_sum[7].im_value[29]
lane multiply-accumulate       -0.440      0.262      u_lane[0] first_add to result_re[13]
rotator multiply               +0.502      0.360      u_accumulator.step[5] to u_rotator.sum_q[24]
per-beam phase update          -0.293      0.346      select_beam[0] to g_beam[0].increment_value[22]
clock gate enables             +0.885      0.768      u_packet.reg_addr[6] to g_count[3]'s gate
core_clk to pkt_clk            +1.485      0.690      u_packet.tx_read[0] to out_data[10]
pkt_clk to core_clk            +3.277      1.010      u_packet.in_toggle to an input entry's gate
packet inputs                  +5.292                 pkt_out_ready to u_packet.out_toggle
packet outputs                 +7.508                 out_data[30] to pkt_out_data[30]
============================== =========== ========== =============================================================

Causes and changes
------------------

Every failing class starts on a control register of the ungated register
tree, whose leaves arrive at 2.36 to 2.59 ns, and ends in a gated datapath
register at 2.22 to 2.32 ns, so 0.23 to 0.40 ns of skew comes off each path.
The data paths themselves were sized against 8.68 ns, with power recovery
downsizing every cell that had more than 0.4 ns to spare.

- Lane multiply-accumulate (short by 0.440 ns). A string of 30 sg13g2_buf_1
  rebuffer cells, left by setup repair at global routing, put 3.7 ns on the
  path from first_add into the 32-bit add. The earlier stages already strip
  such strings, and the global-route stage now does as well. Predicted gain
  more than 2 ns on this path. The 8.138 ns flow on the release 2.0 RTL
  then left this class 0.275 ns short after the clock tree (17 endpoints,
  first_add to total_im[31]): first_add selects between the bias and the
  total at the start of the add and drives 64 select inputs through a
  buffer tree. The total now takes the bias on the cycle before a group's
  first add (the plan's section on lane accumulate). Predicted gain 0.3 to
  0.5 ns.
- Accumulator step decode (short by 0.356 ns). The step bits decode into the
  rotator's and the packet unit's loads through sg13g2_buf_1 fanout trees
  with up to 0.94 ns of slew, which power recovery had downsized. Repair and
  recovery against 8.138 ns keep them sized. Predicted gain 0.4 to 0.8 ns;
  after the clock tree of the 8.138 ns flow this class was 0.128 ns short,
  so the rest is left to the routed repair and the ECO rounds.
- Accumulator read-modify-write (short by 0.334 ns). An 8:1 select of the
  34-bit sums, 1.07 ns of fanout buffering of read_imaginary to 68 select
  inputs, and a 34-bit add with a 20-stage carry: 7.4 ns from the launch
  clock. The 8.138 ns flow on the release 2.0 RTL left it 0.427 ns short
  after the clock tree (132 endpoints), so placement and sizing do not close
  it. The accumulator now fetches the sum one cycle ahead into a register
  (the plan's section on the accumulator prefetch), which takes the select
  and its fanout, about 1.9 ns, off the add. Predicted gain 1.5 ns.
- Per-beam phase update (short by 0.293 ns). The requirements fix it to one
  beam a cycle, so it stays one cycle. After the clock tree of the 8.138 ns
  flow on the release 2.0 RTL it had +0.285 ns, from sizing alone.
  Predicted gain 0.3 to 0.6 ns.
- Other (short by 0.104 ns). Register bus decode in the packet unit, closed
  by sizing in the same way.

The SRAM read keeps +0.182 ns only because the SRAM clocks lead the flops by
0.2 ns, so the capture registers stay at the pins. The clock gate enables,
the crossings and the packet ports need no change.

The clock tree stage of the 8.138 ns flow on the release 2.0 RTL, with the
global-route string stripping in place, read:

.. code-block:: text

   stage cts
   standard cells 53006 (buffers and delay cells 8199), area 949838 um2
   slow setup WNS -0.427 ns TNS -35.301 ns, hold WNS 0.219 ns TNS 0.000 ns
   cts: core_clk target 2.073 ns, added 359 delay cells to balance and 42 for setup, flops 1.856 to 2.196 ns

That run went no further, since the two classes above needed the RTL
changes.

The 3.0 database
----------------

With the accumulator prefetch, the lane's bias load, the string stripping at
global route and repair against 8.138 ns, the development build of the
release 3.0 commit gave, at the slow corner on sign-off's parasitics of each
configuration, no failing endpoint at either grade. The same classes:

============================== ============== ============== ================================ ====================
Class                          2.0 at 122.88  3.0 at 122.88  Change and predicted gain         3.0 at 115.2
============================== ============== ============== ================================ ====================
accumulator read-modify-write  -0.334         +0.460         prefetch, 1.5 ns on the add       +0.986
lane multiply-accumulate       -0.440         +0.498         strings stripped, bias load       +1.024
per-beam phase update          -0.293         +0.459         sizing at 8.138 ns, 0.3 to 0.6    +0.985
rotator multiply               +0.502         +0.850                                           +1.376
SRAM read to capture register  +0.182         +0.230                                           +0.756
clock gate enables             +0.885         +1.347                                           +1.873
core_clk to pkt_clk            +1.485         +1.631                                           +2.141
pkt_clk to core_clk            +3.277         +3.471                                           +3.981
============================== ============== ============== ================================ ====================

The measured gains against release 2.0 at 122.88 MHz are 0.794 ns on the
read-modify-write (predicted 1.5 ns on the add, which is now behind the
fetch's own path), 0.938 ns on the lane accumulate (predicted more than 2
ns from the strings, since the string's path no longer limits, and 0.3 to 0.5
ns from the bias load), and 0.752 ns on the phase update (predicted 0.3 to
0.6 ns). The step decode class is gone from the failing list. The worst paths
at 122.88 MHz are now the fetch's own select (u_accumulator.step[8] to
prefetch_value[0], +0.163 ns), the loop engine's magnitude
(read_beam[0] to magnitude[33], +0.182 ns) and the SRAM read (+0.230 ns).
