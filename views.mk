# HAND-OFF VIEWS
# One set of rules serves each revision, given its folder and its functional constraints.
TT_LIBS := $(subst _SS_,_TT_,$(SS_LIBS))
VIEW_CORNERS := SS TT FF
VIEW_LIBS_SS := $(SS_LIBS)
VIEW_LIBS_TT := $(TT_LIBS)
VIEW_LIBS_FF := $(FF_LIBS)
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),acn_$(corner).lib) acn.lef acn.v acn_func.sdc acn_shift.sdc \
    acn.spef acn.gds acn_pins.tsv scan_chains.txt

# Timing settings in the layout tool's own commands. They stay out of tools/flow.mk, which is in every layout
# stage's sum, so that a change to them redoes only the views.
VIEW_HOOK := tools/timing_views.tcl

# The clock tree stage writes the chains in their final order beside its database. Revision B keeps the
# base's chains.
$(B)/scan_chains_reordered.txt: $(B)/5_cts.odb

# $(call revision_views,FOLDER,FUNCTIONAL SDC)
define revision_views
$(1)/views/%: private LAYOUT_ENV += VIEW_DB=$(1)/final/acn.odb VIEW_SPEF=$(1)/views/acn.spef VIEW_DIR=$(1)/views \
    VIEW_HOOK=$(VIEW_HOOK)

# The timing views are written from a copy of the constraints without the ports' driving cell, which the
# timing model would otherwise count into every arc.
$(1)/views/acn_liberty.sdc: $(2)
	@mkdir -p $$(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $$< > $$@
	@if grep -n set_driving_cell $$@; then echo "$$@: a driving cell is left"; rm $$@; exit 1; fi

# Sign-off extracts each corner with the platform's rules, which hold one model, so its SS, TT and FF
# parasitics are alike and one SPEF serves all three. The script stops if the rules gain a second model.
# The layout tool's own extraction differs from sign-off's, so OpenROAD extracts from the final DEF.
$(1)/views/acn.spef: $(1)/final/acn.def scripts/extract_spef.tcl
	@mkdir -p $$(@D) $(1)/logs
	@echo "parasitics: $(1)/logs/views_spef.log"
	@$$(LAYOUT_ENV) SPEF_DEF=$$< SPEF_OUT=$$@ $$(CHECK_CMD) scripts/extract_spef.tcl > $(1)/logs/views_spef.log 2>&1 \
	    || { tail -20 $(1)/logs/views_spef.log; rm -f $$@; exit 1; }

$(1)/views/acn_%.lib: private LAYOUT_ENV += VIEW_CORNER=$$* VIEW_LIBS="$$(VIEW_LIBS_$$*)" VIEW_SDC=$(1)/views/acn_liberty.sdc
$(1)/views/acn_%.lib: $(1)/final/acn.def $(1)/views/acn.spef $(1)/views/acn_liberty.sdc flow/views.tcl $(VIEW_HOOK)
	$$(call run_stage,flow/views.tcl,$(1)/logs/views_$$*.log)

$(1)/views/acn_func.sdc: private LAYOUT_ENV += VIEW_MODE=func VIEW_LIBS="$$(SS_LIBS)" VIEW_SDC=$(2)
$(1)/views/acn_func.sdc: $(1)/final/acn.def $(1)/views/acn.spef $(2) flow/views.tcl
	$$(call run_stage,flow/views.tcl,$(1)/logs/views_func.log)

$(1)/views/acn_shift.sdc: private LAYOUT_ENV += VIEW_MODE=shift VIEW_LIBS="$$(SS_LIBS)" VIEW_SDC=$$(SHIFT_SDC)
$(1)/views/acn_shift.sdc: $(1)/final/acn.def $(1)/views/acn.spef $$(SHIFT_SDC) flow/views.tcl
	$$(call run_stage,flow/views.tcl,$(1)/logs/views_shift.log)

$(1)/views/acn.lef $(1)/views/acn.v: $(1)/views/acn_func.sdc

$(1)/views/acn.gds: $(1)/final/acn.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)/views/acn_pins.tsv: $(1)/final/acn.def scripts/pin_map.py
	@mkdir -p $$(@D)
	python3 scripts/pin_map.py $$< $$@

$(1)/views/scan_chains.txt: $(B)/scan_chains_reordered.txt
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call revision_views,$(B),$(FUNC_SDC)))
$(eval $(call revision_views,$(ECO),$(FUNC_REVB_SDC)))
$(eval $(call revision_views,$(B)_metal,$(FUNC_SDC)))
$(eval $(call revision_views,$(ECO)_metal,$(FUNC_REVB_SDC)))

# Every grade's views, and the compact derivative's. The sign-off of a grade or outline builds its own.
GRADES := 1000 1100
.PHONY: views views-grade views-base views-revb views-metal views-metal-base
views:
	@for grade in $(GRADES); do $(MAKE) --no-print-directory GRADE=$$grade views-grade || exit 1; done
	@$(MAKE) --no-print-directory OUTLINE=compact views-grade
ifeq ($(OUTLINE),compact)
views-grade: views-base views-metal-base
else
views-grade: views-base views-revb views-metal
endif
views-base: $(addprefix $(B)/views/,$(VIEW_FILES))
	@ls -l $(B)/views
views-revb: $(addprefix $(ECO)/views/,$(VIEW_FILES))
	@ls -l $(ECO)/views
views-metal: views-metal-base $(addprefix $(ECO)_metal/views/,$(VIEW_FILES))
	@ls -l $(ECO)_metal/views
views-metal-base: $(addprefix $(B)_metal/views/,$(VIEW_FILES))
	@ls -l $(B)_metal/views

# PORT TIMING OF THE VIEWS
# Each revision's SS and FF view is read at a one-instance top with the port budgets and compared with the
# layout tool's timing of the final database and its SPEF at the same corner. Both sides read the constraints
# without driving cells and time gates input by input, as the sign-off timer does. The view's tables are
# interpolated, and the top derates its delay arcs, which left gaps of up to 1.0 ps on the base.
PORT_TOLERANCE := 2
PORT_CORNERS := SS FF

# $(call port_layout,FOLDER,CORNER)
port_layout = $(LAYOUT_ENV) PORT_CORNER=$(2) PORT_FIGURES=$(1)/views/check/layout_$(2).txt \
    PORT_LIBS="$(VIEW_LIBS_$(2))" PORT_DB=$(1)/final/acn.odb PORT_SPEF=$(1)/views/acn.spef \
    PORT_SDC=$(1)/views/acn_liberty.sdc VIEW_HOOK=$(VIEW_HOOK) $(PNR_CMD) scripts/check_port_timing.tcl

# $(call port_view,FOLDER,CORNER,LIBERTY,OUTPUT PREFIX)
port_view = $(LAYOUT_ENV) PORT_CORNER=$(2) PORT_FIGURES=$(1)/views/check/layout_$(2).txt PORT_LIBERTY=$(3) \
    PORT_LEF=$(1)/views/acn.lef PORT_SDC=$(1)/views/acn_liberty.sdc PORT_OUT=$(4) \
    PORT_TOLERANCE=$(PORT_TOLERANCE) $(CHECK_CMD) scripts/check_port_timing.tcl

# $(call port_check,FOLDER,CORNER)
define port_check
	@mkdir -p $(1)/views/check
	@$(call port_layout,$(1),$(2)) > $(1)/views/check/layout_$(2).log 2>&1 \
	    || { tail -5 $(1)/views/check/layout_$(2).log; exit 1; }
	@$(call port_view,$(1),$(2),$(1)/views/acn_$(2).lib,$(1)/views/check/view_$(2)) \
	    > $(1)/views/check/view_$(2).log 2>&1 || { grep -m 20 -E '^(FAIL|Error)' $(1)/views/check/view_$(2).log \
	    || tail -5 $(1)/views/check/view_$(2).log; exit 1; }
	@echo "$(1): $$(grep '^pass' $(1)/views/check/view_$(2).log)"

endef

port_inputs = scripts/check_port_timing.tcl $(VIEW_HOOK) $(foreach folder,$(1),$(addprefix $(folder)/,final/acn.def \
    views/acn.lef views/acn.spef views/acn_liberty.sdc $(foreach corner,$(PORT_CORNERS),views/acn_$(corner).lib)))

# The compact derivative has no revision B.
ifeq ($(OUTLINE),compact)
PORT_FOLDERS := $(B)
else
PORT_FOLDERS := $(B) $(ECO)
endif

.PHONY: check-port-timing check-port-timing-bad
check-port-timing: $(call port_inputs,$(PORT_FOLDERS))
	$(foreach folder,$(PORT_FOLDERS),$(foreach corner,$(PORT_CORNERS),$(call port_check,$(folder),$(corner))))

# A view with one arc 5 ps late, and the fast view read against the slow corner's figures.
check-port-timing-bad: $(call port_inputs,$(B)) scripts/view_fault.py
	@mkdir -p $(B)/views/check $(B)/views/bad
	@$(call port_layout,$(B),SS) > $(B)/views/check/layout_SS.log 2>&1 || { tail -5 $(B)/views/check/layout_SS.log; exit 1; }
	@python3 scripts/view_fault.py late-output $(B)/views/acn_SS.lib $(B)/views/bad/acn_SS_late.lib
	$(call refused,$(call port_view,$(B),SS,$(B)/views/bad/acn_SS_late.lib,$(B)/views/bad/late_output),\
	    $(B)/views/bad/late_output.log,FAIL +port timing SS: ntf_valid output_max)
	$(call refused,$(call port_view,$(B),SS,$(B)/views/acn_FF.lib,$(B)/views/bad/wrong_corner),\
	    $(B)/views/bad/wrong_corner.log,FAIL +port timing SS: [0-9]+ of)

# PIN TABLES
# The interface note's pin tables against the pin maps, the base revision first.
ifeq ($(OUTLINE),compact)
PIN_TABLE = --columns "compact derivative" $(1)
PIN_TABLE_COLUMN := compact derivative
else
PIN_TABLE = --columns "base revision,revision B" $(1) $(ECO)/views/acn_pins.tsv
PIN_TABLE_COLUMN := base revision
endif

.PHONY: check-pin-table check-pin-table-bad
check-pin-table: doc/interface.rst $(addsuffix /views/acn_pins.tsv,$(PORT_FOLDERS)) scripts/check_pin_table.py
	@python3 scripts/check_pin_table.py doc/interface.rst $(call PIN_TABLE,$(B)/views/acn_pins.tsv)

check-pin-table-bad: $(addsuffix /views/acn_pins.tsv,$(PORT_FOLDERS)) scripts/view_fault.py
	@mkdir -p $(B)/views/bad
	@python3 scripts/view_fault.py swap-pins $(B)/views/acn_pins.tsv $(B)/views/bad/acn_pins_swapped.tsv
	$(call refused,python3 scripts/check_pin_table.py doc/interface.rst \
	    $(call PIN_TABLE,$(B)/views/bad/acn_pins_swapped.tsv),$(B)/views/bad/pin_table.log,FAIL +pin table: $(PIN_TABLE_COLUMN))

.PHONY: check-views check-views-bad
check-views: check-port-timing check-pin-table
check-views-bad: check-port-timing-bad check-pin-table-bad
