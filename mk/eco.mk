# Release 1.1 ECO on the release 1.0 database

ECO_BUILD ?= build/sextans_ssb_eco
ECO_SOURCE = $(ECO_BUILD)/source
ECO_PATCHES ?= eco/core_reset_rtl.patch eco/core_reset_bench.patch
ECO_STAGE = SSB_BUILD_DIR=$(ECO_BUILD) python3 flow/stage.py --build $(ECO_BUILD)
OWN_CHECKS_1_0 = outline-report scan-flush x-check clock-report hold-report

.PHONY: eco-source eco-synth reset-rewire eco-unit own-checks-1-0 own-checks-eco

# Patched copy of the RTL, the benches and the design file
eco-source:
	python3 scripts/eco_source.py --out $(ECO_SOURCE) $(ECO_PATCHES)

# The patched RTL synthesized, the reference of the ECO's equivalence check
eco-synth: eco-source
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_SOURCE)/design.json BUILD=$(ECO_BUILD)

# Reset pins of the time reset synchronizer moved onto the core reset tree, metal only
reset-rewire: finish eco-synth
	SSB_REWIRE_START=$(BUILD)/final.odb $(ECO_STAGE) reset_rewire --inputs $(BUILD)/final.odb $(LIBRARY) flow/eco_lib.tcl \
	  $(CONSTRAINTS) flow/reset_rewire.tcl flow/stream.py --env SSB_REWIRE_START \
	  --outputs $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.png \
	    $(ECO_BUILD)/final.spef $(ECO_BUILD)/final_slow.spef $(ECO_BUILD)/final_fast.spef \
	  -- $(OPENROAD) flow/reset_rewire.tcl
	cp $(BUILD)/scan_chains.txt $(ECO_BUILD)/scan_chains.txt

# The time stamp unit bench on the patched copy
eco-unit: eco-source
	BUILD_DIR=$(abspath $(ECO_BUILD)) sh $(ECO_SOURCE)/tests/timestamp/run.sh $(UNIT_ARGS)

# The project's own checks on each database; the views belong to release 1.2's
own-checks-1-0:
	$(MAKE) --no-print-directory own-checks OWN_CHECK_TARGETS="$(OWN_CHECKS_1_0)"

own-checks-eco:
	$(MAKE) --no-print-directory own-checks OWN_CHECK_TARGETS="$(OWN_CHECKS_1_0)" BUILD=$(ECO_BUILD) OWN_CHECKS=build/own_checks_eco \
	  SPEF_DIR=build/signoff/eco/parasitics OUTLINE_STAGE=final

# Recovery and removal on the moved reset pins, each mode and corner in a session of its own, with sign-off's SPEF
RESET_PINS_BUILD ?= $(ECO_BUILD)
RESET_PINS_SPEF ?= build/signoff/eco/parasitics
.PHONY: reset-pins-report
reset-pins-report:
	@status=0; \
	for corner in slow typ fast; do \
	  for mode in func shift; do \
	    case $$corner in slow) spef=slow_1p08V_125C;; typ) spef=typ_1p20V_25C;; fast) spef=fast_1p32V_m40C;; esac; \
	    SSB_CORNER=$$corner SSB_MODE=$$mode SSB_DATABASE=$(RESET_PINS_BUILD)/final.odb \
	      SSB_SPEF=$(RESET_PINS_SPEF)/$$spef.spef SSB_INSTANCES='u_timestamp.u_time_reset_sync.*' \
	      SSB_REPORT=$(RESET_PINS_BUILD)/reset_pins/$${mode}_$$corner.rpt \
	      $(CHECK_OPENROAD) scripts/reset_pins_report.tcl > /dev/null || status=1; \
	    cat $(RESET_PINS_BUILD)/reset_pins/$${mode}_$$corner.rpt; \
	  done; \
	done; \
	exit $$status

# Release 1.2 ECO on the release 1.1 database: reset values of the SSS shift adjustment (+10) and the loop gain (3)
ECO12_BUILD ?= build/sextans_ssb_eco12
ECO12_SOURCE = $(ECO12_BUILD)/source
ECO12_PATCHES ?= $(ECO_PATCHES) eco/reset_values_rtl.patch eco/reset_values_model.patch eco/reset_values_bench.patch
ECO12_STAGE = SSB_BUILD_DIR=$(ECO12_BUILD) python3 flow/stage.py --build $(ECO12_BUILD)

.PHONY: eco12-source eco12-synth register-changes reset-value eco12-unit own-checks-eco12

# Copy with the release 1.1 and 1.2 patches, the reference model included
eco12-source:
	python3 scripts/eco_source.py --out $(ECO12_SOURCE) --model $(ECO12_PATCHES)

eco12-synth: eco12-source
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO12_SOURCE)/design.json BUILD=$(ECO12_BUILD)

# Registers whose cell or reset value the resynthesis changed against release 1.1's
register-changes: eco-synth eco12-synth
	$(ECO12_STAGE) register_changes --inputs $(ECO_BUILD)/synth.v $(ECO12_BUILD)/synth.v scripts/register_changes.py \
	  --outputs $(ECO12_BUILD)/register_changes.txt \
	  -- python3 scripts/register_changes.py --before $(ECO_BUILD)/synth.v --after $(ECO12_BUILD)/synth.v \
	    --out $(ECO12_BUILD)/register_changes.txt

# Each changed reset value as an inverter pair around its flop, on free sites of the release 1.1 database
reset-value: reset-rewire register-changes
	SSB_ECO_START=$(ECO_BUILD)/final.odb SSB_REGISTER_CHANGES=$(ECO12_BUILD)/register_changes.txt $(ECO12_STAGE) reset_value \
	  --inputs $(ECO_BUILD)/final.odb $(ECO12_BUILD)/register_changes.txt $(LIBRARY) flow/eco_lib.tcl $(CONSTRAINTS) \
	    flow/reset_value_eco.tcl flow/stream.py --env SSB_ECO_START SSB_REGISTER_CHANGES \
	  --outputs $(ECO12_BUILD)/final.odb $(ECO12_BUILD)/final.def $(ECO12_BUILD)/final.v $(ECO12_BUILD)/final.gds \
	    $(ECO12_BUILD)/final.png $(ECO12_BUILD)/final.spef $(ECO12_BUILD)/final_slow.spef $(ECO12_BUILD)/final_fast.spef \
	  -- $(OPENROAD) flow/reset_value_eco.tcl
	cp $(ECO_BUILD)/scan_chains.txt $(ECO12_BUILD)/scan_chains.txt

# The time stamp unit bench on the release 1.2 copy
eco12-unit: eco12-source
	BUILD_DIR=$(abspath $(ECO12_BUILD)) sh $(ECO12_SOURCE)/tests/timestamp/run.sh $(UNIT_ARGS)

# The project's own checks on the release 1.2 database, the four-state check reading the SSS shift adjustment and the
# accumulator's control register after each reset
ECO12_X_CHECK = --register 2:00=0a --register 1:00=00030103
own-checks-eco12:
	$(MAKE) --no-print-directory own-checks BUILD=$(ECO12_BUILD) OWN_CHECKS=build/own_checks_eco12 \
	  SPEF_DIR=build/signoff/eco12/parasitics OUTLINE_STAGE=final X_CHECK_ARGS="$(ECO12_X_CHECK)"

# The reset value check must fail on the release 1.1 netlist, whose SSS shift adjustment resets to 0 and loop gain to 16
.PHONY: x-check-register-bad
x-check-register-bad: eco-synth
	@mkdir -p build/own_checks_eco12
	@python3 scripts/x_check.py --netlist $(ECO_BUILD)/synth.v --work build/own_checks_eco12/x_check_register_bad \
	  $(ECO12_X_CHECK) > build/own_checks_eco12/x_check_register_bad.log 2>&1; \
	status=$$?; tail -n 12 build/own_checks_eco12/x_check_register_bad.log; \
	if [ $$status -eq 0 ]; then echo "x_check passed a netlist whose SSS shift adjustment resets to 0"; exit 1; fi; \
	grep -q "^FAIL register 2:0x00 reads 0x0000000a after reset, core released: read replies 00000000" \
	  build/own_checks_eco12/x_check_register_bad.log \
	  && grep -q "^FAIL register 1:0x00 reads 0x00030103 after reset, core released: read replies 00100103" \
	  build/own_checks_eco12/x_check_register_bad.log || { echo "x_check failed for another reason"; exit 1; }; \
	echo "x_check failed the release 1.1 netlist on both reset values, as it must"

# Setup, hold, recovery and removal of the changed flops, each mode and corner in a session of its own, with sign-off's
# SPEF; FLOP_BUILD and FLOP_SPEF give the release 1.1 figures before the change
FLOP_BUILD ?= $(ECO12_BUILD)
FLOP_SPEF ?= build/signoff/eco12/parasitics
FLOP_INSTANCES ?= $(shell cut -d' ' -f2 $(ECO12_BUILD)/register_changes.txt | sed 's/\[/\\[/; s/\]/\\]/; s/$$/$$_*/')
.PHONY: reset-value-report
reset-value-report:
	@status=0; \
	for corner in slow typ fast; do \
	  for mode in func shift; do \
	    case $$corner in slow) spef=slow_1p08V_125C;; typ) spef=typ_1p20V_25C;; fast) spef=fast_1p32V_m40C;; esac; \
	    SSB_CORNER=$$corner SSB_MODE=$$mode SSB_DATABASE=$(FLOP_BUILD)/final.odb \
	      SSB_SPEF=$(FLOP_SPEF)/$$spef.spef SSB_INSTANCES='$(FLOP_INSTANCES)' \
	      SSB_REPORT=$(FLOP_BUILD)/flop_timing/$${mode}_$$corner.rpt \
	      $(CHECK_OPENROAD) scripts/flop_timing_report.tcl > /dev/null || status=1; \
	    cat $(FLOP_BUILD)/flop_timing/$${mode}_$$corner.rpt; \
	  done; \
	done; \
	exit $$status
