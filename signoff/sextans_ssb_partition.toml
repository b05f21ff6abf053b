# Sextans-SSB partition: what both speed grades' sign-off configurations share. Each grade's configuration includes
# this file beside its own limits, and gives the design file, the modes with the grade's constraints, and its goals
# pkt_clk is core_clk divided by 2 and edge-aligned at the pins, timed as a synchronous pair
related_clocks = [["core_clk", "pkt_clk"]]

# The flow's build folder; -D build=FOLDER judges another build
[vars]
build = "build/sextans_ssb"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan ports, shifted by the tester at 25 MHz
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_gray", "u_ingress.read_gray", "u_ingress.drop_gray"]
reason = "Gray-coded FIFO pointers and drop count, one bit changes per source clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_read_reset_request_sync.sync_out"]
reason = "level by which the sample FIFO's read side acknowledges the write side's read reset request"

[[crossing]]
scheme = "synchroniser"
from = ["u_timestamp.request", "u_timestamp.acknowledge"]
reason = "toggle request and acknowledgement of the time stamp snapshot"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.memory"]
to = ["u_ingress.word_gap", "u_ingress.word_i", "u_ingress.word_q"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_timestamp.hold_second", "u_timestamp.hold_tick", "u_timestamp.hold_time_valid", "u_timestamp.hold_holdover"]
to = ["u_timestamp.stamp_second", "u_timestamp.stamp_tick", "u_timestamp.stamp_time_valid", "u_timestamp.stamp_holdover"]
reason = "holding register, stable from the acknowledgement toggle until the next request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pkt_rst_n", "rx_rst_n", "ts_rst_n"]
reason = "raw reset pins, asserted asynchronously and released through two-stage synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_ingress.read_reset_request", "u_ingress.write_restarted", "u_timestamp.time_link_up"]
reason = "the far end's out-of-reset flag, which resets the near end of the crossing through a synchronizer"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after global placement"

# Hand-off views, as make views writes them from the final database
[[rebuilt]]
committed = "views/sextans_ssb.lef"
built = "$build/../views/sextans_ssb.lef"

[[rebuilt]]
committed = "views/sextans_ssb_*.lib"
built = "$build/../views/sextans_ssb_*.lib"
