# Power breakdown of the release 1.2 sign-off, from the outputs of make release-1-2

POWER_SIGNOFF ?= build/release_1_2/build/signoff/eco12
POWER_DB ?= build/release_1_2/build/sextans_ssb_eco12/final.odb
POWER_SPEF ?= $(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef
POWER_DESIGN ?= $(dir $(POWER_DB))source/design.json
POWER_OUT ?= build/power_breakdown
REGISTER_WORK ?= $(POWER_OUT)/register_activity
POWER_FLAGS ?=

.PHONY: power-netlist power-flop-clock register-activity power-breakdown power-windows power-breakdown-windows

# Instance classes and clock sources from the database
power-netlist:
	@mkdir -p $(POWER_OUT)
	POWER_DB=$(POWER_DB) POWER_NETLIST=$(POWER_OUT)/netlist.tsv POWER_LOADS=$(POWER_OUT)/loads.tsv \
	  openroad -no_init -no_splash -threads 4 -exit scripts/power_netlist.tcl

# Clock-pin power of the flops and SRAMs with every other pin stopped
power-flop-clock:
	@mkdir -p $(POWER_OUT)/flop_clock
	POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_SDC=constraints/func.sdc \
	  POWER_ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl POWER_OUT=$(POWER_OUT)/flop_clock \
	  openroad -no_init -no_splash -threads 4 -exit scripts/power_flop_clock.tcl

# Register loads and SRAM states in the RTL workload run
register-activity: power-netlist
	python3 scripts/power_breakdown.py simulate --netlist $(POWER_OUT)/netlist.tsv --design $(POWER_DESIGN) \
	  --work $(REGISTER_WORK) --jobs 4

# Tables from the sign-off outputs, the clock-pin session and the register activity
power-breakdown: power-netlist power-flop-clock register-activity
	python3 scripts/power_breakdown.py report --netlist $(POWER_OUT)/netlist.tsv --loads $(POWER_OUT)/loads.tsv \
	  --signoff $(POWER_SIGNOFF) --flop-clock $(POWER_OUT)/flop_clock --register-activity $(REGISTER_WORK) \
	  --out $(POWER_OUT) $(POWER_FLAGS)

# Sign-off power of the accumulation stretch and the detect pass of a database (POWER_BUILD, the folder of its
# final.odb), each window in a run of its own
POWER_BUILD ?= $(dir $(POWER_DB))
power-windows:
	signoff run signoff/sextans_ssb_accumulation.toml -D build=$(POWER_BUILD) --only power --out build/signoff/power_accumulation
	signoff run signoff/sextans_ssb_detect.toml -D build=$(POWER_BUILD) --only power --out build/signoff/power_detect

# The breakdown with the split between the windows
power-breakdown-windows: power-windows
	$(MAKE) --no-print-directory power-breakdown POWER_FLAGS="--window-split \
	  --window-power accumulation=build/signoff/power_accumulation/power/instances.tsv \
	  --window-power detect=build/signoff/power_detect/power/instances.tsv"
