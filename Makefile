# Sextans-SSB build

DESIGN_JSON ?= design.json
BUILD ?= build/sextans_ssb

export SSB_BUILD_DIR := $(BUILD)
# Speed grade of the constraints wherever a target reads them outside sign-off, whose configurations set their own:
# 122.88 MHz, which the flow closes (flow/settings.tcl) and which binds the 115.2 MHz grade too
export SSB_GRADE := 122m88
export QT_QPA_PLATFORM := offscreen

design_field = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1))

STAGE = python3 flow/stage.py --build $(BUILD)
OPENROAD = openroad -no_init -no_splash -exit
LIBRARY = flow/settings.tcl flow/common.tcl
CONSTRAINTS = constraints/func.sdc constraints/flow.sdc

.PHONY: known-misses synth floorplan place_global place cts groute route eco finish flow signoff ci ci-place early check-floorplan check-floorplan-bad timing-func timing-shift clean-flow

# Synthesis
synth:
	@mkdir -p $(BUILD)
	SSB_RTL_FILES="$(call design_field,files)" SSB_RTL_INCLUDES="$(call design_field,inc)" SSB_RTL_DEFINES="$(call design_field,defines)" \
	$(STAGE) synth --inputs $(DESIGN_JSON) $(call design_field,files) flow/settings.tcl flow/synth.tcl \
	  --env SSB_RTL_FILES SSB_RTL_INCLUDES SSB_RTL_DEFINES --outputs $(BUILD)/synth.v -- yosys -c flow/synth.tcl

# Floorplan, scan flops, pins and power grid
floorplan: synth
	$(STAGE) floorplan --inputs $(BUILD)/synth.v $(LIBRARY) $(CONSTRAINTS) flow/scan.tcl flow/pdn.tcl flow/floorplan.tcl \
	  --outputs $(BUILD)/floorplan.odb -- $(OPENROAD) flow/floorplan.tcl

# Global placement and scan stitching
place_global: floorplan
	$(STAGE) place_global --inputs $(BUILD)/floorplan.odb $(LIBRARY) $(CONSTRAINTS) flow/scan.tcl flow/place_global.tcl \
	  --outputs $(BUILD)/place_global.odb $(BUILD)/scan_chains.txt -- $(OPENROAD) flow/place_global.tcl

# Repair and detailed placement
place: place_global
	$(STAGE) place --inputs $(BUILD)/place_global.odb $(LIBRARY) $(CONSTRAINTS) flow/place.tcl \
	  --outputs $(BUILD)/place.odb -- $(OPENROAD) flow/place.tcl

# Clock trees and hold repair
cts: place
	$(STAGE) cts --inputs $(BUILD)/place.odb $(LIBRARY) $(CONSTRAINTS) flow/cts.tcl \
	  --outputs $(BUILD)/cts.odb -- $(OPENROAD) flow/cts.tcl

# SRAM antenna diodes, global routing, repair and antennas; stops on overflow
groute: cts
	$(STAGE) groute --inputs $(BUILD)/cts.odb $(LIBRARY) $(CONSTRAINTS) flow/global_route.tcl \
	  --outputs $(BUILD)/groute.odb -- $(OPENROAD) flow/global_route.tcl

# Detailed routing
route: groute
	$(STAGE) route --inputs $(BUILD)/groute.odb $(LIBRARY) $(CONSTRAINTS) flow/route.tcl \
	  --outputs $(BUILD)/route.odb -- $(OPENROAD) flow/route.tcl

# Post-route ECO in three rounds: extraction in a session of its own, then repair on those wires and routing of the
# changed nets; each round extracts its result for the next. A round times the nets it leaves alone on the previous
# extraction, so coupling from the neighbours it reroutes shows only in the next round: the third round mends what the
# second one moved
ECO = --env SSB_ECO_FROM SSB_ECO_TO -- $(OPENROAD) flow/eco.tcl
eco: route
	SSB_EXTRACT_STAGE=route $(STAGE) route_rc --inputs $(BUILD)/route.odb $(LIBRARY) flow/eco_lib.tcl flow/extract.tcl --env SSB_EXTRACT_STAGE \
	  --outputs $(BUILD)/route_rc_slow.spef $(BUILD)/route_rc_fast.spef -- $(OPENROAD) flow/extract.tcl
	SSB_ECO_FROM=route SSB_ECO_TO=eco1 $(STAGE) eco1 --inputs $(BUILD)/route.odb $(BUILD)/route_rc_slow.spef \
	  $(BUILD)/route_rc_fast.spef $(LIBRARY) flow/eco_lib.tcl $(CONSTRAINTS) flow/eco.tcl \
	  --outputs $(BUILD)/eco1.odb $(BUILD)/eco1_rc_slow.spef $(BUILD)/eco1_rc_fast.spef $(ECO)
	SSB_ECO_FROM=eco1 SSB_ECO_TO=eco2 $(STAGE) eco2 --inputs $(BUILD)/eco1.odb $(BUILD)/eco1_rc_slow.spef \
	  $(BUILD)/eco1_rc_fast.spef $(LIBRARY) flow/eco_lib.tcl $(CONSTRAINTS) flow/eco.tcl \
	  --outputs $(BUILD)/eco2.odb $(BUILD)/eco2_rc_slow.spef $(BUILD)/eco2_rc_fast.spef $(ECO)
	SSB_ECO_FROM=eco2 SSB_ECO_TO=eco $(STAGE) eco --inputs $(BUILD)/eco2.odb $(BUILD)/eco2_rc_slow.spef \
	  $(BUILD)/eco2_rc_fast.spef $(LIBRARY) flow/eco_lib.tcl $(CONSTRAINTS) flow/eco.tcl --outputs $(BUILD)/eco.odb $(ECO)

# Fill, final database, netlist, picture and GDS
finish: eco
	$(STAGE) finish --inputs $(BUILD)/eco.odb $(LIBRARY) flow/eco_lib.tcl $(CONSTRAINTS) flow/finish.tcl flow/stream.py \
	  --outputs $(BUILD)/final.odb $(BUILD)/final.v $(BUILD)/final.gds $(BUILD)/final.png -- $(OPENROAD) flow/finish.tcl

flow: finish

# Everything from a clean checkout to GDS and the hand-off views, then sign-off at both speed grades, side by side, and
# the project's own checks; hours, so outside CI. The views come first, since sign-off compares the committed ones with
# them. SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures, and then the two grades
# run one after the other, since both write that file.
SIGNOFF_FLAGS ?=
signoff: finish views
	@status=0; \
	case "$(SIGNOFF_FLAGS)" in *--record*) ;; *) \
	  signoff run signoff/sextans_ssb_122m88.toml --out build/signoff/full_122m88 $(SIGNOFF_FLAGS) \
	    > build/signoff_122m88.log 2>&1 & faster=$$!;; \
	esac; \
	signoff run signoff/sextans_ssb.toml --out build/signoff/full $(SIGNOFF_FLAGS) || status=1; \
	if [ -n "$${faster:-}" ]; then wait $$faster || status=1; else \
	  signoff run signoff/sextans_ssb_122m88.toml --out build/signoff/full_122m88 $(SIGNOFF_FLAGS) \
	    > build/signoff_122m88.log 2>&1 || status=1; fi; \
	echo "== sign-off at 122.88 MHz (build/signoff_122m88.log)"; tail -n 12 build/signoff_122m88.log; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) check-views-bad || status=1; \
	$(MAKE) x-check-register-bad || status=1; \
	exit $$status

# Release 1.2 rebuilt from its commit in a worktree of its own and signed off there, as its README describes
RELEASE_1_2_COMMIT = abfaa32ad64e238e2ea39c15a388b19ecf035dc6
RELEASE_1_2 = build/release_1_2
.PHONY: release-1-2
release-1-2:
	if [ -d $(RELEASE_1_2) ]; then git worktree remove --force $(RELEASE_1_2); fi
	git worktree prune
	git worktree add --detach $(RELEASE_1_2) $(RELEASE_1_2_COMMIT)
	$(MAKE) -C $(RELEASE_1_2) signoff SIGNOFF_FLAGS=--release

# Release 2.0 rebuilt from its commit in a worktree of its own and signed off there at 115.2 MHz, as its README describes
RELEASE_2_0_COMMIT = b15261dab2884cb2d7b6880451382a1bd0e41b63
RELEASE_2_0 = build/release_2_0
.PHONY: release-2-0
release-2-0:
	if [ -d $(RELEASE_2_0) ]; then git worktree remove --force $(RELEASE_2_0); fi
	git worktree prune
	git worktree add --detach $(RELEASE_2_0) $(RELEASE_2_0_COMMIT)
	$(MAKE) -C $(RELEASE_2_0) signoff SIGNOFF_FLAGS=--release

# Release 3.0 rebuilt from its commit in a worktree of its own and signed off there at both grades, as its README describes
RELEASE_3_0_COMMIT = 615c695e42773a1b2efce8c0e0b669f353b9cc7a
RELEASE_3_0 = build/release_3_0
.PHONY: release-3-0
release-3-0:
	if [ -d $(RELEASE_3_0) ]; then git worktree remove --force $(RELEASE_3_0); fi
	git worktree prune
	git worktree add --detach $(RELEASE_3_0) $(RELEASE_3_0_COMMIT)
	$(MAKE) -C $(RELEASE_3_0) signoff SIGNOFF_FLAGS=--release

# Flow through global placement, with the checks that CI holds it to
ci-place: place_global
	for mode in func shift flow; do \
	  SSB_SDC=constraints/$$mode.sdc $(STAGE) ci_$$mode --inputs $(BUILD)/place_global.odb $(LIBRARY) $(CONSTRAINTS) constraints/shift.sdc \
	    flow/ci_checks.tcl --env SSB_SDC -- $(OPENROAD) flow/ci_checks.tcl || exit 1; \
	done
	python3 scripts/check_floorplan.py --def $(BUILD)/place_global.def --floorplan-def $(BUILD)/floorplan.def \
	  --chains $(BUILD)/scan_chains.txt --settings flow/settings.tcl --global-placement

# Constraints and taps of the placed design in every mode and corner, at each speed grade
early: place_global
	signoff run signoff/sextans_ssb.toml --early $(BUILD)/place_global.odb --out build/signoff/early
	signoff run signoff/sextans_ssb_122m88.toml --early $(BUILD)/place_global.odb --out build/signoff/early_122m88

# Continuous integration, the test command
ci:
	bash scripts/run_ci.sh

# Listed misses of the time stamp unit bench: two cases outside the integration conditions must fail, and the core
# reset case that release 1.1 fixed must pass. It passes when every listed miss is present and the fix holds.
UNIT_BENCH = tests/timestamp/run.sh
UNIT_BUILD = build/timestamp
known-misses:
	@status=0; \
	miss() { \
	  if BUILD_DIR=$(abspath $(UNIT_BUILD)) sh $(UNIT_BENCH) +$$1 > /dev/null; then \
	    echo "KNOWN-MISS +$$1: passed, but it is a listed miss"; status=1; \
	  elif grep -q "^FAIL $$2" $(UNIT_BUILD)/tests/timestamp/run.log; then \
	    echo "KNOWN-MISS +$$1: fails as listed: $$(grep -c '^FAIL' $(UNIT_BUILD)/tests/timestamp/run.log) checks failed"; \
	  else \
	    echo "KNOWN-MISS +$$1: failed without the line FAIL $$2"; status=1; \
	  fi; \
	}; \
	miss core_reset_short_request "request after short core reset: not older than the request"; \
	miss core_reset_time_clock_stopped "request after core reset without ts_clk: not older than the request"; \
	if BUILD_DIR=$(abspath $(UNIT_BUILD)) sh $(UNIT_BENCH) +core_reset_clock_stopped > /dev/null; then \
	  echo "KNOWN-MISS +core_reset_clock_stopped: passes, the release 1.1 fix holds"; \
	else \
	  echo "KNOWN-MISS +core_reset_clock_stopped: failed, but the release 1.1 fix must pass it"; status=1; \
	fi; \
	exit $$status

# Every register that the RTL resets is known while its reset is asserted with the clocks stopped, and after the
# release with them running, against the committed list
.PHONY: reset-state reset-state-bad
reset-state:
	python3 scripts/reset_registers.py --check
	BUILD_DIR=$(abspath build) sh tests/reset_state/run.sh

# The same bench must fail on copies of the RTL in which one register has lost its reset
RESET_STATE_BAD = rotated_valid:u_rotator.rotated_valid beam_3:u_correlator.beam_3 \
  acknowledge_sync:u_timestamp.u_acknowledge_sync.sync_meta
reset-state-bad:
	@mkdir -p build/reset_state
	@for case in $(RESET_STATE_BAD); do \
	  name=$${case%%:*}; register=$${case#*:}; log=build/reset_state/bad_$$name.log; \
	  BUILD_DIR=$(abspath build) sh tests/reset_state/run.sh --patch tests/cases/reset_state_$$name.patch > $$log 2>&1; \
	  status=$$?; tail -n 1 $$log; \
	  if [ $$status -eq 0 ]; then echo "the reset state bench passed $$register without its reset"; exit 1; fi; \
	  grep -q "unknown $$register\$$" $$log || { echo "the reset state bench failed for another reason, see $$log"; exit 1; }; \
	  echo "the reset state bench failed $$register without its reset, as it must"; \
	done

# Floorplan and scan targets on the placed design
check-floorplan:
	python3 scripts/check_floorplan.py --def $(BUILD)/place.def --floorplan-def $(BUILD)/floorplan.def \
	  --chains $(BUILD)/scan_chains.txt --settings flow/settings.tcl

# The same check must fail on a layout with a pin on the north edge, and for that reason
check-floorplan-bad:
	@mkdir -p $(BUILD)
	@python3 scripts/check_floorplan.py --def tests/cases/floorplan_north_pin.def --chains tests/cases/floorplan_north_pin.chains \
	  --settings flow/settings.tcl > $(BUILD)/check_floorplan_bad.log; status=$$?; cat $(BUILD)/check_floorplan_bad.log; \
	if [ $$status -eq 0 ]; then echo "check_floorplan passed a bad layout"; exit 1; fi; \
	grep -q "^FAIL pins.*pkt_out_valid on north" $(BUILD)/check_floorplan_bad.log || { echo "check_floorplan failed for another reason"; exit 1; }; \
	echo "check_floorplan failed the bad layout on its north pin, as it must"

# Sign-off modes at the slow and fast corners on the placed design
timing-func timing-shift: timing-%: place
	SSB_MODE=$* SSB_STAGE=place $(OPENROAD) flow/report_timing.tcl | tee $(BUILD)/logs/timing_$*.log

clean-flow:
	rm -rf $(BUILD)

# Layout picture for the README, from the latest stage picture
layout-picture:
	convert $(lastword $(wildcard $(BUILD)/place.png $(BUILD)/final.png)) -resize 560x -colors 32 doc/layout.png

# The project's own checks
-include mk/own_checks.mk

# Hand-off views
include mk/views.mk
include mk/power.mk
