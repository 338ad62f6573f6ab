# HAND-OFF VIEWS
# Liberty at each corner, each in a session of its own, with the abstract LEF, netlist, constraints, parasitics
# and GDS of the final design, all under build/acn/views.
TT_LIBS := $(subst _SS_,_TT_,$(SS_LIBS))
VIEW_DIR := $(B)/views
VIEW_CORNERS := SS TT FF
VIEW_LIBS_SS := $(SS_LIBS)
VIEW_LIBS_TT := $(TT_LIBS)
VIEW_LIBS_FF := $(FF_LIBS)

$(VIEW_DIR)/acn_%.lib: private LAYOUT_ENV += VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)"
$(VIEW_DIR)/acn_%.lib: $(B)/final/acn.def flow/views.tcl $(FUNC_SDC)
	@mkdir -p $(@D)
	$(call run_stage,flow/views.tcl,$(B)/logs/views_$*.log)

$(VIEW_DIR)/acn.lef $(VIEW_DIR)/acn.v $(VIEW_DIR)/acn.sdc: $(VIEW_DIR)/acn_SS.lib

$(VIEW_DIR)/acn.spef $(VIEW_DIR)/acn.gds: $(VIEW_DIR)/acn.%: $(B)/final/acn.%
	@mkdir -p $(@D)
	cp $< $@

$(B)/final/acn.spef: $(B)/final/acn.def

.PHONY: views
views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/acn_$(corner).lib) $(addprefix $(VIEW_DIR)/acn.,lef v sdc spef gds)
	@ls -l $(VIEW_DIR)
