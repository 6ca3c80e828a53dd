# the project's own sign-off scripts and their bad cases

CHECKS = $(BUILD)/checks
CHECK_NETLIST ?= $(FINAL_RESULTS)/6_final.v
CHECK_ODB ?= $(FINAL_RESULTS)/6_final.odb
CHAIN_REPORT ?= $(FLOW_WORK)/reports/asap7/wfe/base/scan_chains.txt
OPENROAD_CHECK = openroad -exit -no_init -no_splash -threads 4

.PHONY: signoff-scripts scan-shift xprop xprop-rtl slvt-share floorplan-figures
.PHONY: selftest selftest-scan-shift selftest-xprop selftest-slvt-share selftest-floorplan-figures

signoff-scripts: scan-shift xprop slvt-share floorplan-figures

scan-shift:
	scripts/scan_shift.sh $(CHECK_NETLIST) $(CHAIN_REPORT)

xprop:
	scripts/xprop.sh $(CHECK_NETLIST)

xprop-rtl:
	scripts/xprop.sh none

slvt-share:
	ODB=$(CHECK_ODB) $(OPENROAD_CHECK) scripts/slvt_share.tcl

floorplan-figures:
	ODB=$(CHECK_ODB) $(OPENROAD_CHECK) scripts/floorplan_figures.tcl

# each bad case must fail on its finding, not on a crash
selftest: selftest-scan-shift selftest-xprop selftest-slvt-share selftest-floorplan-figures

# expect_failure NAME PATTERN COMMAND...: the command must fail with a FAIL line that matches the pattern
expect_failure = report=$$($(3) 2>&1); status=$$?; \
	if [[ $$status -eq 0 ]] || ! grep -qE '^FAIL .*$(2)' <<< "$$report"; then \
		echo "$$report" | tail -20; echo "FAIL $(1): the bad case was not detected"; exit 1; fi; \
	echo "PASS $(1): $$(grep -m1 '^FAIL ' <<< "$$report" | cut -c6-)"

selftest-scan-shift:
	mkdir -p $(CHECKS)/selftest
	tests/cases/scan_enable_tied_low.sh $(CHECK_NETLIST) > $(CHECKS)/selftest/scan_enable_tied_low.v
	@$(call expect_failure,selftest-scan-shift,of 8 chains,\
		env SCAN_SHIFT_WORK=$(CHECKS)/selftest/scan_shift scripts/scan_shift.sh $(CHECKS)/selftest/scan_enable_tied_low.v)

selftest-xprop:
	rm -rf $(CHECKS)/selftest/xprop_rtl
	mkdir -p $(CHECKS)/selftest/xprop_rtl
	sed -f tests/cases/xprop_unreset_keep.sed rtl/wfe_out_slice.sv > $(CHECKS)/selftest/xprop_rtl/wfe_out_slice.sv
	@if cmp -s rtl/wfe_out_slice.sv $(CHECKS)/selftest/xprop_rtl/wfe_out_slice.sv; then \
		echo "FAIL selftest-xprop: tests/cases/xprop_unreset_keep.sed no longer matches the RTL"; exit 1; fi
	@$(call expect_failure,selftest-xprop,m_axis_tkeep,\
		env XPROP_WORK=$(CHECKS)/selftest/xprop \
		XPROP_RTL="$(subst rtl/wfe_out_slice.sv,$(CHECKS)/selftest/xprop_rtl/wfe_out_slice.sv,$(RTL_FILES))" \
		scripts/xprop.sh none)

selftest-slvt-share:
	mkdir -p $(CHECKS)/selftest
	ODB_IN=$(CHECK_ODB) ODB_OUT=$(CHECKS)/selftest/slvt_share_over.odb $(OPENROAD_CHECK) tests/cases/slvt_share_over.tcl
	@$(call expect_failure,selftest-slvt-share,limit 25%,\
		env ODB=$(CHECKS)/selftest/slvt_share_over.odb $(OPENROAD_CHECK) scripts/slvt_share.tcl)

selftest-floorplan-figures:
	mkdir -p $(CHECKS)/selftest
	ODB_IN=$(CHECK_ODB) ODB_OUT=$(CHECKS)/selftest/clock_tree_bypassed.odb $(OPENROAD_CHECK) tests/cases/clock_tree_bypassed.tcl
	@$(call expect_failure,selftest-floorplan-figures,no complete clock tree,\
		env ODB=$(CHECKS)/selftest/clock_tree_bypassed.odb $(OPENROAD_CHECK) scripts/floorplan_figures.tcl)
