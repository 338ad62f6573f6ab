SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

TOP := acn
.DEFAULT_GOAL := all
DESIGN_JSON ?= design.json

# SPEED GRADE
# Release 1.0 runs core_clk at 1.0 GHz. GRADE=1100 builds the 1.1 GHz grade of the same RTL, with its own
# constraints, build folders, checks and sign-off configurations.
GRADE := 1000
ifeq ($(GRADE),1000)
CONFIG := $(TOP)
FUNC_SDC := constraints/func.sdc
FUNC_REVB_SDC := constraints/func_revb.sdc
else
CONFIG := $(TOP)_$(GRADE)
FUNC_SDC := constraints/func_$(GRADE).sdc
FUNC_REVB_SDC := constraints/func_$(GRADE)_revb.sdc
endif

# OUTLINE
# OUTLINE=compact builds the 1.0 GHz base revision in the compact derivative's outline, with its own folders
# and sign-off configurations. Revision B and the 1.1 GHz grade exist only in the released outline.
OUTLINE := released
ifeq ($(OUTLINE),compact)
ifneq ($(GRADE),1000)
$(error the compact outline is built at GRADE=1000 only)
endif
CONFIG := $(TOP)_compact
else ifneq ($(OUTLINE),released)
$(error OUTLINE is $(OUTLINE), not released or compact)
endif
B ?= build/$(CONFIG)
ECO := $(B)_revb

# The patched sources of the metal change, and the netlist of the patched RTL for the grade, which the
# compact derivative shares with the 1.0 GHz grade. Rules below name these folders among their
# prerequisites, and make expands those as it reads them, so the names come first.
PD_DIR := build/port_disable
PD_SYNTH_DIR := $(PD_DIR)/$(if $(filter compact,$(OUTLINE)),$(TOP),$(CONFIG))

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
# The main build takes the RTL's own parameter values, so that every check sees one design. The trial
# builds below override COALESCE_ENTRIES.
RTL_PARAMETERS =
SHIFT_SDC := constraints/shift.sdc
SYNTH_DIR = $(B)/synth
NETLIST = $(SYNTH_DIR)/acn.v

# Synthesis and the equivalence check read one copy of the RTL, taken when synthesis starts.
SYNTH_RTL = $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))

# PLATFORM
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT RVT SLVT
SS_LIBS := $(foreach vt,$(VTS),\
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
FF_LIBS := $(subst _SS_,_FF_,$(SS_LIBS))
MACRO_LIB := $(LIB_DIR)/fakeregfile_128x64.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Flops go only to cells with a scan twin; the platform bars its smallest cells, which crowd the pins.
DONT_USE_CELLS := DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* *x1p*_ASAP7* *xp*_ASAP7*

include tools/flow.mk

# Layout stages read these from the environment.
LAYOUT_ENV = THREADS=$(THREADS) TOP=$(TOP) GRADE=$(GRADE) OUTLINE=$(OUTLINE) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
    CELL_LEFS="$(CELL_LEFS)" MACRO_LEF=$(MACRO_LEF) SS_LIBS="$(SS_LIBS)" MACRO_LIB=$(MACRO_LIB) \
    DONT_USE_CELLS="$(DONT_USE_CELLS)" FUNC_SDC=$(FUNC_SDC) NETLIST=$(NETLIST) STAGE_DIR=$(B)

# STAGE SUMS
# A stage's sum file changes only when the content of its inputs or its settings change, so that each
# stage is redone for a new input and not for a new date.
define sum
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

.PHONY: all
all: ci-flow dpl picture check-floorplan

# SYNTHESIS
$(B)/synth.sum: $(RTL_FILES) $(DESIGN_JSON) tools/synth.tcl tools/flow.mk $(FUNC_SDC) FORCE
	$(call sum,$(SYNTH_CMD))

$(NETLIST): $(B)/synth.sum
	@mkdir -p $(SYNTH_DIR)/rtl
	@cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	@echo "synthesis: $(SYNTH_DIR)/synth.log"
	@start=$$(date +%s); $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	    echo "synthesis: $$(( $$(date +%s) - start )) s"
	@python3 scripts/cell_counts.py $@ | tee $(SYNTH_DIR)/counts.txt

.PHONY: synth
synth: $(NETLIST)

# Trial builds at a few buffer sizes. Each has a flat build, counted as the flow builds it, and a build that
# keeps the modules' names on their cells, counted by unit.
TRIAL_ENTRIES := 8 12 16
SYNTH_UNITS := 0
$(B)/trials/%/acn.v: SYNTH_DIR = $(@D)
$(B)/trials/%/acn.v: RTL_PARAMETERS = COALESCE_ENTRIES=$(lastword $(subst /, ,$(patsubst %/units,%,$(@D))))
$(B)/trials/%/units/acn.v: SYNTH_UNITS = 1
$(B)/trials/%/acn.v: $(B)/synth.sum
	@mkdir -p $(@D)/rtl
	@cp $(RTL_FILES) $(@D)/rtl/
	@echo "trial synthesis: $(@D)/synth.log"
	@$(SYNTH_CMD) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

.PHONY: synth-trials
synth-trials: $(foreach n,$(TRIAL_ENTRIES),$(B)/trials/$(n)/acn.v $(B)/trials/$(n)/units/acn.v)
	@for n in $(TRIAL_ENTRIES); do \
	    echo "COALESCE_ENTRIES=$$n"; python3 scripts/cell_counts.py $(B)/trials/$$n/acn.v; \
	    python3 scripts/cell_counts.py --units $(B)/trials/$$n/units/acn.v | tail -n +2; echo; \
	done | tee $(B)/trials/summary.txt

# LAYOUT
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl tools/flow.mk
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/macros.tcl flow/macro_roles.tcl flow/pin_table.tcl flow/pins.tcl \
    flow/scan_swap.tcl flow/pdn.tcl flow/check_macros.tcl flow/check_supply.tcl

$(B)/floorplan.sum: $(NETLIST) $(FUNC_SDC) $(FLOW_COMMON) $(FLOORPLAN_SCRIPTS) FORCE
	$(call sum,$(LAYOUT_ENV))
$(B)/1_floorplan.odb: $(B)/floorplan.sum
	$(call run_stage,flow/floorplan.tcl,$(B)/logs/1_floorplan.log)

$(B)/place.sum: $(B)/1_floorplan.odb flow/place.tcl flow/spares.tcl flow/check_macros.tcl flow/check_supply.tcl $(FUNC_SDC) $(FLOW_COMMON) FORCE
	$(call sum,$(LAYOUT_ENV))
$(B)/2_place.odb: $(B)/place.sum
	$(call run_stage,flow/place.tcl,$(B)/logs/2_place.log)

$(B)/stitch.sum: $(B)/2_place.odb flow/stitch.tcl flow/scan_stitch.tcl flow/check_supply.tcl $(FUNC_SDC) $(FLOW_COMMON) FORCE
	$(call sum,$(LAYOUT_ENV))
$(B)/3_stitch.odb: $(B)/stitch.sum
	$(call run_stage,flow/stitch.tcl,$(B)/logs/3_stitch.log)

$(B)/dpl.sum: $(B)/3_stitch.odb flow/dpl.tcl flow/check_macros.tcl flow/check_supply.tcl $(FUNC_SDC) $(FLOW_COMMON) FORCE
	$(call sum,$(LAYOUT_ENV))
$(B)/4_dpl.odb: $(B)/dpl.sum
	$(call run_stage,flow/dpl.tcl,$(B)/logs/4_dpl.log)
	@cat $(B)/reports/dpl_summary.rpt $(B)/reports/dpl_worst_paths.txt

.PHONY: floorplan place stitch dpl
floorplan: $(B)/1_floorplan.odb
place: $(B)/2_place.odb
stitch: $(B)/3_stitch.odb
dpl: $(B)/4_dpl.odb

# Revision B pin map, applied to a copy of the placed design for the checks.
$(B)/revb/4_dpl_revb.odb: $(B)/4_dpl.odb flow/revb_pins.tcl flow/pins_revb.tcl flow/pins.tcl flow/pin_table.tcl \
    $(FLOW_COMMON)
	@mkdir -p $(@D)
	$(call run_stage,flow/revb_pins.tcl,$(B)/logs/revb_pins.log)

.PHONY: revb-pins
revb-pins: $(B)/revb/4_dpl_revb.odb
	@$(LAYOUT_ENV) CHECK_DEF=$(B)/revb/4_dpl_revb.def PIN_REVISION=B $(CHECK_CMD) scripts/check_floorplan.tcl \
	    2>&1 | tee $(B)/logs/check_floorplan_revb.log | grep -E "^(pass|FAIL)|floorplan check"

# PICTURE
runs/acn_placed.png: $(B)/4_dpl.odb flow/picture.tcl
	@echo "picture: $@"
	@$(LAYOUT_ENV) PICTURE_DEF=$(B)/4_dpl.def PICTURE=$@ $(PICTURE_CMD) flow/picture.tcl > $(B)/logs/picture.log 2>&1 \
	    || { tail -20 $(B)/logs/picture.log; exit 1; }

.PHONY: picture
picture: runs/acn_placed.png

# REGION FILL AND ROUTING DEMAND
# Cell fill of each region at placement, and global-route demand over track supply in each region, on the
# placed design routed for the purpose and on the global route stage's own guides.
$(B)/reports/guides_%.txt: $(B)/%.odb scripts/route_guides.tcl
	@$(LAYOUT_ENV) GUIDE_DB=$< GUIDE_OUT=$@ GUIDE_ROUTE=$(if $(filter 4_dpl,$*),1,0) $(PNR_CMD) scripts/route_guides.tcl \
	    > $(B)/logs/guides_$*.log 2>&1 || { tail -20 $(B)/logs/guides_$*.log; exit 1; }

.PHONY: regions
regions: $(B)/4_dpl.odb $(B)/reports/guides_4_dpl.txt $(B)/reports/guides_6_grt.txt scripts/region_density.tcl scripts/guide_usage.py
	@$(LAYOUT_ENV) CHECK_DEF=$(B)/4_dpl.def $(CHECK_CMD) scripts/region_density.tcl 2>&1 | grep -E ' um2 ' \
	    | tee $(B)/reports/region_fill.txt
	@for stage in 4_dpl 6_grt; do echo "routing demand, $$stage"; \
	    python3 scripts/guide_usage.py $(B)/reports/guides_$$stage.txt $(B)/$$stage.def; done | tee $(B)/reports/region_demand.txt

# EQUIVALENCE
.PHONY: equiv
equiv: $(EQUIV_PASS)

# FLOORPLAN AND SCAN CHECK
CHECK_ENV = $(LAYOUT_ENV) CHECK_DEF=$(B)/4_dpl.def

.PHONY: check-floorplan
check-floorplan: $(B)/4_dpl.odb scripts/check_floorplan.tcl
	@$(CHECK_ENV) $(CHECK_CMD) scripts/check_floorplan.tcl 2>&1 | tee $(B)/logs/check_floorplan.log \
	    | grep -E "^(pass|FAIL)|floorplan check"

# A copy of the placed design with one bank macro turned, on which the check has to fail.
$(B)/bad/4_dpl_flipped.def: $(B)/4_dpl.odb scripts/flip_macro.py
	@mkdir -p $(@D)
	python3 scripts/flip_macro.py $(B)/4_dpl.def $@

.PHONY: check-floorplan-bad
check-floorplan-bad: $(B)/bad/4_dpl_flipped.def $(B)/bad/4_dpl_narrow.def scripts/check_floorplan.tcl
	@if $(LAYOUT_ENV) CHECK_DEF=$< $(CHECK_CMD) scripts/check_floorplan.tcl > $(B)/bad/check.log 2>&1; then \
	    echo "the check passed a flipped macro"; exit 1; \
	else \
	    grep "^FAIL  macros" $(B)/bad/check.log; echo "the check refused the flipped macro, as it must"; \
	fi
	$(call refused,$(LAYOUT_ENV) CHECK_DEF=$(B)/bad/4_dpl_narrow.def $(CHECK_CMD) scripts/check_floorplan.tcl,\
	    $(B)/bad/narrow.log,FAIL +channels)

# A copy with bank 0's count macro moved into its loop channel.
$(B)/bad/4_dpl_narrow.def: $(B)/4_dpl.odb scripts/narrow_channel.py
	@mkdir -p $(@D)
	python3 scripts/narrow_channel.py $(B)/4_dpl.def $@

# EARLY SIGN-OFF
.PHONY: early
early: $(B)/4_dpl.odb
	signoff run signoff/$(CONFIG).toml --early $(B)/4_dpl.def

# CONTINUOUS INTEGRATION
# The function checks of the sign-off beside the flow through scan stitching with its checks, for each grade
# and the compact derivative. They share no folder, so they run side by side.
SIGNOFF_CI_OUT := build/signoff/ci-function
.PHONY: ci ci-base ci-function ci-flow
ci:
	$(MAKE) -j 4 --output-sync=recurse ci-function ci-base ci-1100 ci-compact
ci-base: ci-flow check-floorplan-bad

# The 1.1 GHz grade has a netlist of its own, so its flow and equivalence run too, and the compact
# derivative places the base revision's netlist in its own outline.
.PHONY: ci-1100 ci-compact
ci-1100:
	$(MAKE) GRADE=1100 ci-flow
ci-compact:
	$(MAKE) OUTLINE=compact ci-flow

# The patched RTL of the per-port disables is judged beside the frozen RTL.
ci-function: build/port_disable/patched
	@mkdir -p build/signoff
	@status=0; \
	    signoff run signoff/acn.toml --only lock,design,bench,coverage,mutants -j 6 --out $(SIGNOFF_CI_OUT) & base=$$!; \
	    signoff run signoff/acn_metal.toml --only design,bench,coverage,mutants -j 6 --out $(SIGNOFF_CI_OUT)-metal \
	        > build/signoff/ci-function-metal.log 2>&1 || status=1; \
	    wait $$base || status=1; \
	    cat build/signoff/ci-function-metal.log; \
	    exit $$status

ci-flow: stitch equiv early check-floorplan

# CLOCK TREE AND ROUTING
# These stages load the fast corner beside the slow one, for hold.
ROUTE_STAGES := $(B)/cts.sum $(B)/5_cts.odb $(B)/grt.sum $(B)/6_grt.odb $(B)/route.sum $(B)/7_route.odb \
    $(B)/eco.sum $(B)/final/acn.def
$(ROUTE_STAGES): private LAYOUT_ENV += FF_LIBS="$(FF_LIBS)" CLOCK_HOOK=$(CLOCK_HOOK)
FLOW_ROUTE := flow/settings_route.tcl flow/corners.tcl flow/clock_arrival.tcl flow/stage_report.tcl \
    flow/check_macros.tcl flow/check_supply.tcl $(FUNC_SDC) $(FLOW_COMMON)

$(B)/cts.sum: $(B)/4_dpl.odb flow/cts.tcl flow/macro_clocks.tcl flow/scan_reorder.tcl $(CLOCK_HOOK) $(FLOW_ROUTE) FORCE
	$(call sum,$(LAYOUT_ENV))
$(B)/5_cts.odb: $(B)/cts.sum
	$(call run_stage,flow/cts.tcl,$(B)/logs/5_cts.log)
	@cat $(B)/reports/cts_summary.rpt

$(B)/grt.sum: $(B)/5_cts.odb flow/grt.tcl $(FLOW_ROUTE) FORCE
	$(call sum,$(LAYOUT_ENV))
$(B)/6_grt.odb: $(B)/grt.sum
	$(call run_stage,flow/grt.tcl,$(B)/logs/6_grt.log)
	@cat $(B)/reports/grt_summary.rpt

$(B)/route.sum: $(B)/6_grt.odb flow/route.tcl $(FLOW_ROUTE) FORCE
	$(call sum,$(LAYOUT_ENV))
$(B)/7_route.odb: $(B)/route.sum
	$(call run_stage,flow/route.tcl,$(B)/logs/7_route.log)
	@cat $(B)/reports/route_summary.rpt

# The ECO stage repairs what the extracted routes still miss, and writes the final database and DEF.
$(B)/eco.sum: $(B)/7_route.odb flow/eco.tcl $(FLOW_ROUTE) FORCE
	$(call sum,$(LAYOUT_ENV))
$(B)/final/acn.def: $(B)/eco.sum
	@mkdir -p $(@D)
	$(call run_stage,flow/eco.tcl,$(B)/logs/8_eco.log)
	@cat $(B)/reports/eco_summary.rpt

$(B)/final/acn.gds: $(B)/final/acn.def flow/gds.py
	@echo "gds: $(B)/logs/9_gds.log"
	@$(LAYOUT_ENV) GDS_DEF=$< GDS_OUT=$@ LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt CELL_GDS="$(CELL_GDS)" \
	    GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(GDS_CMD) flow/gds.py > $(B)/logs/9_gds.log 2>&1 \
	    || { tail -20 $(B)/logs/9_gds.log; exit 1; }

.PHONY: cts grt route eco gds
cts: $(B)/5_cts.odb
grt: $(B)/6_grt.odb
route: $(B)/7_route.odb
eco: $(B)/final/acn.def
gds: $(B)/final/acn.gds

# The fakeregfile has no layout of its own and stays an empty cell.
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeregfile_.*

# Feed points of the IR drop, where the block's M7 straps cross the top level's M8 straps of one rail.
signoff/$(CONFIG).sources.toml: $(B)/final/acn.def scripts/power_sources.py
	python3 scripts/power_sources.py --outline $(OUTLINE) $< > $@

runs/$(CONFIG)_routed.png: $(B)/final/acn.def flow/picture.tcl
	@echo "picture: $@"
	@$(LAYOUT_ENV) PICTURE_DEF=$< PICTURE=$@ $(PICTURE_CMD) flow/picture.tcl > $(B)/logs/picture_routed.log 2>&1 \
	    || { tail -20 $(B)/logs/picture_routed.log; exit 1; }

# CLOCK SKEW
# Every sink of core_clk, macros included, at each corner against the skew target.
SKEW_TARGET := 80
SKEW_ENV = $(LAYOUT_ENV) FF_LIBS="$(FF_LIBS)" SKEW_TARGET=$(SKEW_TARGET)

.PHONY: skew skew-bad
SKEW_INPUT ?= $(B)/final/acn.def

skew: $(SKEW_INPUT) scripts/clock_skew.tcl
	@for corner in slow fast; do \
	    $(SKEW_ENV) SKEW_DEF=$< SKEW_CORNER=$$corner $(CHECK_CMD) scripts/clock_skew.tcl > $(B)/logs/skew_$$corner.log 2>&1 \
	        || { grep -E "^(FAIL|Error)" $(B)/logs/skew_$$corner.log; exit 1; }; \
	    grep -E "^(pass|slow|fast)" $(B)/logs/skew_$$corner.log; \
	done

# A copy of the final design with one macro clock pin behind a chain of buffers, on which the check has to fail.
$(B)/bad/acn_late_macro.def: $(B)/final/acn.def scripts/late_macro_clock.tcl
	@mkdir -p $(@D)
	@$(LAYOUT_ENV) SKEW_DEF=$< BAD_DEF=$@ $(CHECK_CMD) scripts/late_macro_clock.tcl > $(B)/bad/late_macro.log 2>&1 \
	    || { tail -20 $(B)/bad/late_macro.log; exit 1; }

skew-bad: $(B)/bad/acn_late_macro.def scripts/clock_skew.tcl
	@if $(SKEW_ENV) SKEW_DEF=$< SKEW_CORNER=slow $(CHECK_CMD) scripts/clock_skew.tcl > $(B)/bad/skew.log 2>&1; then \
	    echo "the skew check passed a late macro clock"; exit 1; \
	else \
	    grep "^FAIL  skew" $(B)/bad/skew.log; echo "the skew check refused the late macro clock, as it must"; \
	fi

# SIGN-OFF
# Every configuration from a clean build to GDS, the sign-off command in full on each, and the project's own
# checks on each final layout and on the hand-off views. The configurations come in three groups: the
# 1.0 GHz grade and the 1.1 GHz grade, each with both revisions and the metal change on each, and the compact
# derivative with its metal change. The groups' layouts are built one after the other. Then the ten full
# sign-off runs go two side by side with three jobs each, while the own checks and views of each group run
# beside them. Two runs side by side took 32 GB at the most, and four started together ran the machine of
# 47 GiB out of memory. Most of a run is the timing audits, which run on one thread each, so more jobs do
# not shorten it.
OWN_CHECKS := skew
SIGNOFF_OUT := build/signoff/$(CONFIG)
SIGNOFF_JOBS := 3
SIGNOFF_GROUPS := GRADE=1000,OUTLINE=released GRADE=1100,OUTLINE=released GRADE=1000,OUTLINE=compact
SIGNOFF_CONFIGS := acn acn_eco acn_metal acn_eco_metal acn_1100 acn_1100_eco acn_1100_metal acn_1100_eco_metal \
    acn_compact acn_compact_metal

.PHONY: signoff signoff-1000 signoff-1100 signoff-compact signoff-group signoff-layouts signoff-checks signoff-runs
.PHONY: signoff-run own-checks own-checks-bad own-checks-revb own-checks-revb-bad
# Every part runs whatever the verdict of the one before, and the target fails if any part failed. Each group
# names both its grade and its outline, so that neither is taken from the command line.
SIGNOFF_ARGS :=

signoff:
	@status=0; \
	    for group in $(SIGNOFF_GROUPS); do $(MAKE) $${group/,/ } signoff-layouts || status=1; done; \
	    $(MAKE) -k -j 2 --output-sync=target signoff-runs & runs=$$!; \
	    for group in $(SIGNOFF_GROUPS); do $(MAKE) $${group/,/ } signoff-checks || status=1; done; \
	    wait $$runs || status=1; \
	    exit $$status

signoff-runs: $(addprefix signoff-config-,$(SIGNOFF_CONFIGS))

# One configuration's full run on the layout that its group built. The configuration names its own folders.
signoff-config-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --out build/signoff/$* $(SIGNOFF_ARGS)

# One group alone: its layouts, its runs two side by side, then its own checks and views.
signoff-1000:
	$(MAKE) GRADE=1000 OUTLINE=released signoff-group
signoff-1100:
	$(MAKE) GRADE=1100 OUTLINE=released signoff-group
signoff-compact:
	$(MAKE) GRADE=1000 OUTLINE=compact signoff-group

ifeq ($(OUTLINE),compact)
GROUP_CONFIGS := $(CONFIG) $(CONFIG)_metal
signoff-layouts: $(B)/final/acn.gds signoff/$(CONFIG).sources.toml runs/$(CONFIG)_routed.png \
    $(B)_metal/final/acn.gds signoff/$(CONFIG)_metal.sources.toml runs/$(notdir $(B))_metal_routed.png \
    $(PD_SYNTH_DIR)/acn.v
signoff-checks:
	@status=0; \
	    $(MAKE) own-checks own-checks-bad equiv-final check-sources-bad check-floorplan-bad || status=1; \
	    $(MAKE) own-checks-$(CONFIG)-metal || status=1; \
	    $(MAKE) views-grade check-views check-views-bad || status=1; \
	    exit $$status
else
GROUP_CONFIGS := $(CONFIG) $(CONFIG)_eco $(CONFIG)_metal $(CONFIG)_eco_metal
signoff-layouts: $(B)/final/acn.gds signoff/$(CONFIG).sources.toml runs/$(CONFIG)_routed.png $(ECO)/final/acn.gds \
    signoff/$(CONFIG)_eco.sources.toml runs/$(CONFIG)_revb_routed.png $(B)_metal/final/acn.gds \
    signoff/$(CONFIG)_metal.sources.toml $(ECO)_metal/final/acn.gds signoff/$(CONFIG)_eco_metal.sources.toml \
    runs/$(notdir $(B))_metal_routed.png runs/$(notdir $(ECO))_metal_routed.png $(PD_SYNTH_DIR)/acn.v
signoff-checks:
	@status=0; \
	    $(MAKE) own-checks own-checks-bad equiv-final || status=1; \
	    $(MAKE) own-checks-revb own-checks-revb-bad || status=1; \
	    $(MAKE) own-checks-$(CONFIG)-metal own-checks-$(CONFIG)_eco-metal || status=1; \
	    $(MAKE) views-grade check-views check-views-bad || status=1; \
	    exit $$status
endif

signoff-group: signoff-layouts
	@status=0; \
	    $(MAKE) -k -j 2 --output-sync=target $(addprefix signoff-config-,$(GROUP_CONFIGS)) || status=1; \
	    $(MAKE) signoff-checks || status=1; \
	    exit $$status

# Revision B's own checks read its final layout in a checks folder of its own.
OWN_REVB = OWN_DEF=$(ECO)/final/acn.def SKEW_INPUT=$(ECO)/final/acn.def CHECKS_DIR=$(CHECKS_DIR)_revb PIN_REVISION=B
own-checks-revb:
	$(MAKE) own-checks check-eco equiv-revb $(OWN_REVB)
own-checks-revb-bad:
	$(MAKE) check-eco-bad $(OWN_REVB)

signoff-run:
	signoff run signoff/$(CONFIG).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

own-checks: $(OWN_CHECKS)
own-checks-bad: skew-bad

# The project's own checks of scan, reset, SLVT share, utilization and outline.
include checks.mk
include eco.mk
include views.mk
