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

# The project's own checks on each database; the views belong to the ECO's
own-checks-1-0:
	$(MAKE) --no-print-directory own-checks OWN_CHECK_TARGETS="$(OWN_CHECKS_1_0)"

own-checks-eco:
	$(MAKE) --no-print-directory own-checks BUILD=$(ECO_BUILD) OWN_CHECKS=build/own_checks_eco \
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
