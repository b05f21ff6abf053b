# Sextans-SSB at 115.2 MHz: core_clk 8.68 ns, pkt_clk 17.36 ns
include = ["signoff/sextans_ssb.limits.toml", "signoff/sextans_ssb_partition.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SSB_GRADE = "115m2" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SSB_GRADE = "115m2" }

# Release 2.0 is the power-reduced revision of release 1.2, whose final netlist draws 39.33 mW on the workload at the
# typical corner. The next base-layer revision of the chip budgets 20% less for the block.
[[goal]]
figure = "power_mw"
max = 31.46

