# Project checks beyond sign-off

OWN_CHECKS ?= build/own_checks
CHECK_STAGE ?= final
SCAN_STAGE ?= final
OUTLINE_STAGE ?= floorplan
CHECK_CORNERS ?= slow typ fast
CHECK_MODES ?= func shift
SPEF_DIR ?= build/signoff/full/parasitics
CHECK_OPENROAD = openroad -no_init -no_splash -exit
OWN_CHECK_TARGETS = outline-report scan-flush x-check reset-bench clock-report hold-report check-views
# The views check reads the final views, which CI does not build, so make signoff runs its bad case after the views
OWN_CHECK_BAD_TARGETS = $(addsuffix -bad,$(filter-out check-views,$(OWN_CHECK_TARGETS)))

.PHONY: own-checks own-checks-bad outline-report scan-flush x-check x-check-synth x-check-final reset-bench clock-report \
  hold-report reset-bench-bad outline-report-bad scan-flush-bad x-check-bad clock-report-bad hold-report-bad

# Run every check, so that one miss does not hide the others, and fail at the end
own-checks own-checks-bad:
	@status=0; \
	for target in $(if $(filter own-checks-bad,$@),$(OWN_CHECK_BAD_TARGETS),$(OWN_CHECK_TARGETS) x-check-final); do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || { status=1; failed="$$failed $$target"; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "own checks failed:$$failed"; else echo "own checks passed"; fi; \
	exit $$status

# Die and core outline of the floorplan
outline-report:
	SSB_DATABASE=$(BUILD)/$(OUTLINE_STAGE).odb $(CHECK_OPENROAD) scripts/outline_report.tcl

# Scan shift through every chain of the scan-inserted netlist
scan-flush:
	python3 scripts/scan_flush.py --database $(BUILD)/$(SCAN_STAGE).odb --chains $(BUILD)/scan_chains.txt \
	  --work $(OWN_CHECKS)/scan_flush_$(SCAN_STAGE)

# Control outputs after each reset, synthesized and final netlists
# The SSS shift adjustment and the accumulator's control register must read their reset values after each reset
X_CHECK_ARGS ?= --register 2:00=0a --register 1:00=00030103
x-check x-check-synth:
	python3 scripts/x_check.py --netlist $(BUILD)/synth.v --work $(OWN_CHECKS)/x_check_synth $(X_CHECK_ARGS)

x-check-final:
	python3 scripts/x_check.py --netlist $(BUILD)/final.v --work $(OWN_CHECKS)/x_check_final $(X_CHECK_ARGS)

# Reset bench on the synthesized and final netlists, at both speed grades
reset-bench:
	@status=0; \
	for stage in synth final; do \
	  echo "== reset bench on $(BUILD)/$$stage.v"; \
	  BUILD_DIR=$(abspath $(OWN_CHECKS))/reset_bench_$$stage sh tests/resets/run.sh --netlist $(BUILD)/$$stage.v || status=1; \
	done; \
	exit $$status

# Clock trees and hold at every corner in both modes, one corner a session
# The final database takes sign-off's SPEF of the same corner when that is newer, else the reports extract their own
clock-report hold-report: %-report:
	@mkdir -p $(OWN_CHECKS)/$*
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	  for mode in $(CHECK_MODES); do \
	    case $$corner in slow) spef=slow_1p08V_125C;; typ) spef=typ_1p20V_25C;; fast) spef=fast_1p32V_m40C;; esac; \
	    spef=$(SPEF_DIR)/$$spef.spef; \
	    if [ "$(CHECK_STAGE)" != final ] || [ ! -f $$spef ] || [ ! $$spef -nt $(BUILD)/final.odb ]; then spef=; fi; \
	    echo "== $* report, $(CHECK_STAGE), $$mode, $$corner"; \
	    SSB_CORNER=$$corner SSB_MODE=$$mode SSB_DATABASE=$(BUILD)/$(CHECK_STAGE).odb SSB_SPEF=$$spef \
	      SSB_REPORT=$(OWN_CHECKS)/$*/$(CHECK_STAGE)_$${mode}_$$corner.rpt \
	      $(CHECK_OPENROAD) scripts/$*_report.tcl || status=1; \
	  done; \
	done; \
	echo "reports in $(OWN_CHECKS)/$*"; \
	exit $$status

# Each check must fail its bad case, and for the expected reason
outline-report-bad:
	@mkdir -p $(OWN_CHECKS)
	@SSB_DATABASE=tests/cases/outline_wide.def $(CHECK_OPENROAD) scripts/outline_report.tcl > $(OWN_CHECKS)/outline_bad.log 2>&1; \
	status=$$?; cat $(OWN_CHECKS)/outline_bad.log; \
	if [ $$status -eq 0 ]; then echo "outline_report passed a 1.8:1 outline"; exit 1; fi; \
	grep -q "^FAIL outline aspect ratio 1.796" $(OWN_CHECKS)/outline_bad.log || { echo "outline_report failed for another reason"; exit 1; }; \
	echo "outline_report failed the 1.8:1 outline, as it must"

# The reset bench must fail the time stamp case on a copy of the RTL whose pass end leaves before its stamp and whose
# handshake takes an older acknowledgement for a new request
RESET_BENCH_BAD = $(abspath $(OWN_CHECKS))/reset_bench_bad
reset-bench-bad:
	@rm -rf $(RESET_BENCH_BAD) && mkdir -p $(RESET_BENCH_BAD)
	@cp -r rtl $(RESET_BENCH_BAD)/
	@patch -s -p1 -d $(RESET_BENCH_BAD) < tests/cases/resets_stamp_handshake.patch || { echo "the patch does not apply"; exit 1; }
	@RTL_ROOT=$(RESET_BENCH_BAD)/rtl BUILD_DIR=$(RESET_BENCH_BAD) sh tests/resets/run.sh +test=detect_mask_zero \
	  > $(RESET_BENCH_BAD)/run_bad.log 2>&1; status=$$?; tail -n 3 $(RESET_BENCH_BAD)/run_bad.log; \
	if [ $$status -eq 0 ]; then echo "the reset bench passed a pass end sent before its stamp"; exit 1; fi; \
	grep -q "^FAIL .*stamp" $(RESET_BENCH_BAD)/run_bad.log || { echo "the reset bench failed for another reason"; exit 1; }; \
	echo "the reset bench failed the stamp taken from an older request, as it must"

scan-flush-bad:
	@mkdir -p $(OWN_CHECKS)
	@python3 scripts/scan_flush.py --netlist tests/cases/scan_flush_broken.v --chains tests/cases/scan_flush_broken.chains \
	  --work $(OWN_CHECKS)/scan_flush_broken > $(OWN_CHECKS)/scan_flush_bad.log 2>&1; \
	status=$$?; cat $(OWN_CHECKS)/scan_flush_bad.log; \
	if [ $$status -eq 0 ]; then echo "scan_flush passed a broken netlist"; exit 1; fi; \
	grep -q "^FAIL chain 1 (pkt_clk.*emerged after 3 cycles, 4 flops defined" $(OWN_CHECKS)/scan_flush_bad.log \
	  && grep -q "^FAIL core_clk tree alone shifts exactly its own chains" $(OWN_CHECKS)/scan_flush_bad.log \
	  && grep -q "^PASS chain 0 (core_clk" $(OWN_CHECKS)/scan_flush_bad.log \
	  || { echo "scan_flush failed for another reason"; exit 1; }; \
	echo "scan_flush failed the short chain and the chain that crosses into rx_clk, as it must"

x-check-bad:
	@mkdir -p $(OWN_CHECKS)
	@python3 scripts/x_check.py --netlist tests/cases/x_check_unknown.v --work $(OWN_CHECKS)/x_check_unknown \
	  > $(OWN_CHECKS)/x_check_bad.log 2>&1; \
	status=$$?; cat $(OWN_CHECKS)/x_check_bad.log; \
	if [ $$status -eq 0 ]; then echo "x_check passed unknown control outputs"; exit 1; fi; \
	grep -q "^FAIL no unknown control output, all released.*pkt_out_valid x" $(OWN_CHECKS)/x_check_bad.log \
	  && grep -q "^FAIL no unknown control output, core released.*pkt_out_first x" $(OWN_CHECKS)/x_check_bad.log \
	  && grep -q "^PASS every SRAM filled with X: 1 of 1" $(OWN_CHECKS)/x_check_bad.log \
	  || { echo "x_check failed for another reason"; exit 1; }; \
	echo "x_check failed the flop without reset and the unwritten SRAM, as it must"

clock-report-bad hold-report-bad: %-report-bad:
	@mkdir -p $(OWN_CHECKS)/$*_bad
	@status=0; \
	for mode in func shift; do \
	  SSB_CORNER=slow SSB_MODE=$$mode SSB_SDC=tests/cases/clock_skewed_$$mode.sdc SSB_DATABASE=tests/cases/clock_skewed.def \
	    SSB_REPORT=$(OWN_CHECKS)/$*_bad/$${mode}_slow.rpt $(CHECK_OPENROAD) scripts/$*_report.tcl \
	    > $(OWN_CHECKS)/$*_bad/$$mode.log 2>&1 && status=1; \
	  cat $(OWN_CHECKS)/$*_bad/$${mode}_slow.rpt; \
	done; \
	if [ $$status -ne 0 ]; then echo "$*_report passed the skewed case"; exit 1; fi; \
	if [ $* = clock ]; then \
	  grep -q "^FAIL core_clk insertion delay 3.*limit 2.7 ns" $(OWN_CHECKS)/$*_bad/func_slow.rpt \
	    && grep -q "^FAIL core_clk insertion delay 3.*budget 2.6 ns" $(OWN_CHECKS)/$*_bad/func_slow.rpt \
	    && grep -q "^FAIL core_clk skew among all sinks 3.*limit 0.6 ns" $(OWN_CHECKS)/$*_bad/func_slow.rpt \
	    && grep -q "^FAIL core_clk skew among all sinks 3.*budget 0.5 ns" $(OWN_CHECKS)/$*_bad/func_slow.rpt \
	    && grep -q "^FAIL core_clk to pkt_clk skew at the crossing flops" $(OWN_CHECKS)/$*_bad/func_slow.rpt \
	    && grep -q "^PASS pkt_clk to core_clk skew at the crossing flops" $(OWN_CHECKS)/$*_bad/func_slow.rpt \
	    && grep -q "^FAIL domain mean insertion delays matched" $(OWN_CHECKS)/$*_bad/shift_slow.rpt \
	    || { echo "clock_report failed for another reason"; exit 1; }; \
	else \
	  grep -q "^FAIL hold-buffer share 17" $(OWN_CHECKS)/$*_bad/func_slow.rpt \
	    && grep -q "^FAIL hold-buffer share 17" $(OWN_CHECKS)/$*_bad/shift_slow.rpt \
	    && grep -q "^hold: worst slack -" $(OWN_CHECKS)/$*_bad/func_slow.rpt \
	    || { echo "hold_report failed for another reason"; exit 1; }; \
	fi; \
	echo "$*_report failed the case with five delay cells in one branch, as it must"

# The reset value check must fail when it expects release 1.1's values, an SSS shift adjustment of 0 and a loop gain
# of 16, on this netlist
.PHONY: x-check-register-bad
x-check-register-bad:
	@mkdir -p $(OWN_CHECKS)
	@python3 scripts/x_check.py --netlist $(BUILD)/synth.v --work $(OWN_CHECKS)/x_check_register_bad \
	  --register 2:00=00 --register 1:00=00100103 > $(OWN_CHECKS)/x_check_register_bad.log 2>&1; \
	status=$$?; tail -n 12 $(OWN_CHECKS)/x_check_register_bad.log; \
	if [ $$status -eq 0 ]; then echo "x_check passed a netlist whose SSS shift adjustment does not reset to 0"; exit 1; fi; \
	grep -q "^FAIL register 2:0x00 reads 0x00000000 after reset, core released: read replies 0000000a" \
	  $(OWN_CHECKS)/x_check_register_bad.log \
	  && grep -q "^FAIL register 1:0x00 reads 0x00100103 after reset, core released: read replies 00030103" \
	  $(OWN_CHECKS)/x_check_register_bad.log || { echo "x_check failed for another reason"; exit 1; }; \
	echo "x_check failed both reset values of release 1.1, as it must"
