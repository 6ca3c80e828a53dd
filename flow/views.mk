# hand-off views of both revisions, each from its own routed database
WFE_BASE_VARIANT ?= eco
VIEWS = $(BUILD)/views
VIEW_CORNERS = SS TT FF

# each session reads the Liberty of its corners as the flow's make lists them
VIEW_SESSION = $(ORFS) FLOW_VARIANT=$(VARIANT) run \
	SS_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	TT_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	FF_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	WFE_REVISION=$(REVISION) WFE_VIEWS=$(VIEWS)/$(REVISION)

.PHONY: views views-wfe views-wfe_zvo views-build views-update views-update-wfe views-update-wfe_zvo

views: views-wfe views-wfe_zvo

# each revision's views are a stage (flow/scripts/stage.py) after its routed database
STAGE_VIEWS_INPUTS = flow/scripts/views.tcl flow/scripts/views_layout.tcl constraints

views-wfe: $(WFE_BASE_VARIANT)
	$(STAGE) views-wfe --after $(WFE_BASE_VARIANT) --inputs $(STAGE_VIEWS_INPUTS) --outputs $(VIEWS)/wfe \
		-- $(MAKE) --no-print-directory views-build REVISION=wfe VARIANT=$(WFE_BASE_VARIANT)

views-wfe_zvo: zvo
	$(STAGE) views-wfe_zvo --after zvo --inputs $(STAGE_VIEWS_INPUTS) --outputs $(VIEWS)/wfe_zvo \
		-- $(MAKE) --no-print-directory views-build REVISION=wfe_zvo VARIANT=zvo

# The models are written from the integration SDC without its port drivers and loads. write_timing_model
# counts the clock port's driving cell into every arc, and with parasitics read it keeps set_load in the
# clock-to-output arcs and adds the top's load on top. Each corner gets a session of its own, since with several
# corners loaded the fast model takes the slow clock-to-output. The kit has one set
# of extraction rules, so the SPEF of every corner is one file.
views-build:
	rm -rf $(VIEWS)/$(REVISION)
	mkdir -p $(VIEWS)/$(REVISION)
	$(VIEW_SESSION) CORNERS='$(VIEW_CORNERS)' RUN_SCRIPT=$(CURDIR)/flow/scripts/views_layout.tcl \
		RUN_LOG_NAME_STEM=7_views_layout
	grep -v -e '^set_driving_cell' -e '^set_load' $(VIEWS)/$(REVISION)/wfe.sdc > $(VIEWS)/$(REVISION)/wfe_model.sdc
	for corner in $(VIEW_CORNERS); do \
		$(VIEW_SESSION) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl \
			RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done
	cp $(FLOW_WORK)/results/asap7/wfe/$(VARIANT)/6_final.gds $(VIEWS)/$(REVISION)/wfe.gds
	cp $(FLOW_WORK)/results/asap7/wfe/$(VARIANT)/6_final.v $(VIEWS)/$(REVISION)/wfe.v
	cp $(FLOW_WORK)/results/asap7/wfe/$(VARIANT)/6_final.spef $(VIEWS)/$(REVISION)/wfe_SS.spef
	ln -f $(VIEWS)/$(REVISION)/wfe_SS.spef $(VIEWS)/$(REVISION)/wfe_TT.spef
	ln -f $(VIEWS)/$(REVISION)/wfe_SS.spef $(VIEWS)/$(REVISION)/wfe_FF.spef

# the committed abstracts and models, which sign-off compares with the ones just built
views-update: views-update-wfe views-update-wfe_zvo

views-update-wfe views-update-wfe_zvo: views-update-%:
	mkdir -p views/$*
	cp $(VIEWS)/$*/wfe.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$*/wfe_$(corner).lib) views/$*/
