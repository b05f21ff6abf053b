# Hand-off views of the partition

VIEWS ?= build/views
VIEW_BUILD ?= $(BUILD)
OWN_CHECKS ?= build/own_checks
VIEW_STAGE = python3 flow/stage.py --build $(VIEWS)
VIEW_MODES = func shift
VIEW_CORNERS = slow typ fast
VIEW_PAIRS = $(foreach mode,$(VIEW_MODES),$(addprefix $(mode)-,$(VIEW_CORNERS)))
VIEW_DATABASE = $(VIEW_BUILD)/final.odb flow/settings.tcl flow/common.tcl
VIEW_LIBRARY = $(VIEW_DATABASE) flow/views_lib.tcl
export SSB_VIEWS_DIR := $(VIEWS)

# Corner names and the finish stage's SPEF of each: capacitance x1.12 at slow and x0.88 at fast, as sign-off extracts
corner_name.slow = slow_1p08V_125C
corner_name.typ = typ_1p20V_25C
corner_name.fast = fast_1p32V_m40C
corner_spef.slow = $(VIEW_BUILD)/final_slow.spef
corner_spef.typ = $(VIEW_BUILD)/final.spef
corner_spef.fast = $(VIEW_BUILD)/final_fast.spef
field = $(word $(1),$(subst -, ,$(2)))

VIEW_LIBERTY = $(foreach pair,$(VIEW_PAIRS),sextans_ssb_$(call field,1,$(pair))_$(corner_name.$(call field,2,$(pair))).lib)
# Constraints: the functional mode at each speed grade, and the shift mode, which has none
VIEW_SDCS = func-115m2 func-122m88 shift
VIEW_SESSIONS = $(addprefix view-lib-,$(VIEW_PAIRS)) view-abstract view-scan view-copies $(addprefix view-sdc-,$(VIEW_SDCS)) \
  $(addprefix view-report-hold-,$(VIEW_PAIRS)) $(addprefix view-report-clock-,$(VIEW_PAIRS))

.PHONY: views views-update check-views check-views-bad views-bad-case view-abstract view-scan view-copies

# Every view of the final database, two sessions at a time
views: finish
	@mkdir -p $(VIEWS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j2 $(VIEW_SESSIONS) || exit 1; \
	echo "views: written in $$(( $$(date +%s) - start )) s to $(VIEWS)"; \
	ls -l $(VIEWS) $(VIEWS)/reports

# Timing models, one mode and corner a session, at the flow's speed grade (SSB_GRADE); the arcs do not depend on it
view-lib-%:
	SSB_MODE=$(call field,1,$*) SSB_CORNER=$(call field,2,$*) $(VIEW_STAGE) lib_$(subst -,_,$*) \
	  --inputs $(VIEW_LIBRARY) $(corner_spef.$(call field,2,$*)) constraints/$(call field,1,$*).sdc flow/views_timing.tcl \
	  --env SSB_MODE SSB_CORNER SSB_GRADE --outputs $(VIEWS)/sextans_ssb_$(call field,1,$*)_$(corner_name.$(call field,2,$*)).lib \
	  -- $(OPENROAD) flow/views_timing.tcl

# Abstract with antenna figures
view-abstract:
	$(VIEW_STAGE) abstract --inputs $(VIEW_LIBRARY) flow/views_abstract.tcl scripts/views_lef.py \
	  --outputs $(VIEWS)/sextans_ssb.lef -- $(OPENROAD) flow/views_abstract.tcl

# Scan chain definition and test setup
view-scan:
	$(VIEW_STAGE) scan --inputs $(VIEW_LIBRARY) $(VIEW_BUILD)/scan_chains.txt constraints/shift.sdc flow/views_scan.tcl \
	  --outputs $(VIEWS)/sextans_ssb_scan.json -- $(OPENROAD) flow/views_scan.tcl

# Stand-alone constraints of each mode, the functional one at each speed grade
view-sdc-%:
	SSB_MODE=$(call field,1,$*) $(if $(call field,2,$*),SSB_GRADE=$(call field,2,$*)) $(VIEW_STAGE) sdc_$(subst -,_,$*) \
	  --inputs $(VIEW_LIBRARY) $(foreach corner,$(VIEW_CORNERS),$(corner_spef.$(corner))) \
	  constraints/$(call field,1,$*).sdc flow/views_sdc.tcl --env SSB_MODE SSB_GRADE \
	  --outputs $(VIEWS)/sextans_ssb_$(subst -,_,$*).sdc -- $(OPENROAD) flow/views_sdc.tcl

# Layout, scan-inserted netlist and parasitics, copied as the finish stage wrote them
VIEW_COPIES = $(VIEW_BUILD)/final.gds:sextans_ssb.gds $(VIEW_BUILD)/final.v:sextans_ssb.v \
  $(foreach corner,$(VIEW_CORNERS),$(corner_spef.$(corner)):sextans_ssb_$(corner_name.$(corner)).spef)
view-copies:
	$(VIEW_STAGE) copies --inputs $(foreach copy,$(VIEW_COPIES),$(firstword $(subst :, ,$(copy)))) \
	  --outputs $(foreach copy,$(VIEW_COPIES),$(VIEWS)/$(lastword $(subst :, ,$(copy)))) \
	  -- sh -c '$(foreach copy,$(VIEW_COPIES),cp $(subst :, $(VIEWS)/,$(copy)) &&) true'

# Hold and clock tree reports of each mode and corner, by the project's own report scripts, which the own checks judge
view-report-%:
	SSB_MODE=$(call field,2,$*) SSB_CORNER=$(call field,3,$*) SSB_DATABASE=$(VIEW_BUILD)/final.odb SSB_SPEF=$(corner_spef.$(call field,3,$*)) \
	  SSB_REPORT=$(VIEWS)/reports/$(subst -,_,$*).rpt SSB_REPORT_ONLY=1 $(VIEW_STAGE) report_$(subst -,_,$*) \
	  --inputs $(VIEW_DATABASE) $(corner_spef.$(call field,3,$*)) constraints/$(call field,2,$*).sdc scripts/check_session.tcl \
	    scripts/$(call field,1,$*)_report.tcl --env SSB_MODE SSB_CORNER SSB_DATABASE SSB_SPEF SSB_REPORT SSB_REPORT_ONLY SSB_GRADE \
	  --outputs $(VIEWS)/reports/$(subst -,_,$*).rpt -- $(OPENROAD) scripts/$(call field,1,$*)_report.tcl

# Copy the abstract and the timing models into views/ for the commit
views-update:
	@mkdir -p views
	cp $(VIEWS)/sextans_ssb.lef $(addprefix $(VIEWS)/,$(VIEW_LIBERTY)) views/

# Pins of every view against the netlist, and each timing model against its corner
check-views:
	python3 scripts/check_views.py --views $(VIEWS) --database $(VIEW_BUILD)/final.odb --work $(OWN_CHECKS)/check_views

# A view set with a dropped pin and a fast model written with the slow corner loaded too
views-bad-case:
	@test -f $(VIEWS)/sextans_ssb.lef || { echo "views-bad-case: run make views first"; exit 1; }
	SSB_BAD_VIEWS_DIR=$(VIEWS)_bad $(VIEW_STAGE) bad_case --inputs $(VIEW_LIBRARY) $(corner_spef.slow) $(corner_spef.fast) \
	  constraints/func.sdc $(VIEWS)/sextans_ssb_func_typ_1p20V_25C.lib tests/cases/views_bad.tcl --env SSB_BAD_VIEWS_DIR SSB_GRADE \
	  --outputs $(VIEWS)_bad/sextans_ssb_func_fast_1p32V_m40C.lib $(VIEWS)_bad/sextans_ssb_func_typ_1p20V_25C.lib \
	  -- $(OPENROAD) tests/cases/views_bad.tcl

check-views-bad: views-bad-case
	@mkdir -p $(OWN_CHECKS)
	@python3 scripts/check_views.py --views $(VIEWS)_bad --database $(VIEW_BUILD)/final.odb --work $(OWN_CHECKS)/check_views_bad \
	  > $(OWN_CHECKS)/check_views_bad.log 2>&1; \
	status=$$?; cat $(OWN_CHECKS)/check_views_bad.log; \
	if [ $$status -eq 0 ]; then echo "check_views passed a dropped pin and a fast model with slow timing"; exit 1; fi; \
	grep -q "^FAIL pins of sextans_ssb_func_typ_1p20V_25C.lib agree with the netlist: missing pkt_out_valid" $(OWN_CHECKS)/check_views_bad.log \
	  && grep -q "^FAIL func fast_1p32V_m40C pkt_out_data clock-to-output within 2% of the database timed alone" $(OWN_CHECKS)/check_views_bad.log \
	  && grep -q "^FAIL func pkt_out_data clock-to-output rises from fast to typ to slow" $(OWN_CHECKS)/check_views_bad.log \
	  && grep -q "^PASS pins of sextans_ssb_func_fast_1p32V_m40C.lib agree with the netlist" $(OWN_CHECKS)/check_views_bad.log \
	  && grep -q "^PASS shift scan_out clock-to-output rises from fast to typ to slow" $(OWN_CHECKS)/check_views_bad.log \
	  || { echo "check_views failed for another reason"; exit 1; }; \
	echo "check_views failed the dropped pin and the fast model timed with the slow corner loaded, as it must"
