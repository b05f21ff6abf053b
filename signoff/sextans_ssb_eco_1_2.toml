include = "signoff/sextans_ssb.limits.toml"
design = "$build/source/design.json"
# pkt_clk is core_clk divided by 2 and edge-aligned at the pins, timed as a synchronous pair
related_clocks = [["core_clk", "pkt_clk"]]

# The ECO's build folder, which holds the patched source copy; -D build=FOLDER judges another build
[vars]
build = "build/sextans_ssb_eco12"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
from = ["u_ingress.write_enable", "u_timestamp.time_link_up"]
reason = "the far end's out-of-reset flag, which resets the near end of the crossing through a synchronizer"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after global placement"

# The ECO adds inverter pairs around flops on the sites of fillers of the release 1.1 layout, which frozen does not
# count as start cells
[frozen]
start = "build/sextans_ssb_eco/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 turns over the reset values of five register bits by inverting what their flops store, with two inverters for each flop on the sites of fillers"

# The bench's detect pass from reset without configuration writes must fail on each reset value of release 1.1
[[fault]]
patch = "eco/sss_adjust_reverted.patch"
fails = "bench"

[[fault]]
patch = "eco/loop_gain_reverted.patch"
fails = "bench"

# The ECO's own targets: two inverters for each of the five flops, no start cell moved or resized
[[goal]]
figure = "cells_added"
max = 10

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets that the inverters split, the new nets between the inverters and the flops, and the neighbours that the
# router moved, as the ECO's run gave them
[[goal]]
figure = "nets_rerouted"
max = 22

# Hand-off views, as make views writes them from the release 1.2 database
[[rebuilt]]
committed = "views/sextans_ssb.lef"
built = "$build/../views/sextans_ssb.lef"

[[rebuilt]]
committed = "views/sextans_ssb_*.lib"
built = "$build/../views/sextans_ssb_*.lib"
