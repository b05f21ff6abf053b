# Sextans-SSB at 122.88 MHz: core_clk 8.138 ns, four times the 30.72 MHz sample clock, and pkt_clk 16.276 ns. The
# design file gives the bench these periods, so that the workload shows this grade's power and throughput
include = ["signoff/sextans_ssb_122m88.limits.toml", "signoff/sextans_ssb_partition.toml"]
design = "design_122m88.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SSB_GRADE = "122m88" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SSB_GRADE = "122m88" }
