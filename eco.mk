# REVISION B
# The ECO script works on a copy of the routed base in a folder of its own, with the revision B constraints.
# After a failed run, ECO_FROM=STEP (repair, route or final) starts it again at that step, from the database
# that the step before it saved. A restart can route differently from a whole run, which repeats exactly, so
# a layout to sign off comes from a whole run.
ECO_FROM := pins

$(B)/final/acn.odb $(B)/final/acn.spef: $(B)/final/acn.def

# The final database and SPEF have no recipe of their own, so the copy also follows the DEF, which is remade
# with them.
$(ECO)/base/acn.%: $(B)/final/acn.% $(B)/final/acn.def
	@mkdir -p $(@D)
	cp $< $@

# The later STAGE_DIR in the environment wins over the base's.
ECO_STAGES := $(ECO)/eco.sum $(ECO)/final/acn.def
$(ECO_STAGES): private FUNC_SDC = $(FUNC_REVB_SDC)
$(ECO_STAGES): private LAYOUT_ENV += FF_LIBS="$(FF_LIBS)" CLOCK_HOOK=$(CLOCK_HOOK) STAGE_DIR=$(ECO)
$(ECO)/final/acn.def: private LAYOUT_ENV += ECO_FROM=$(ECO_FROM)
ECO_SCRIPTS := eco/revb.tcl eco/held_wires.tcl flow/pins_revb.tcl flow/pins.tcl flow/pin_table.tcl $(filter-out $(FUNC_SDC),$(FLOW_ROUTE))

$(ECO)/eco.sum: $(ECO)/base/acn.odb $(ECO)/base/acn.spef $(ECO_SCRIPTS) $(FUNC_REVB_SDC) FORCE
	$(call sum,$(LAYOUT_ENV))
$(ECO)/final/acn.def: $(ECO)/eco.sum
	$(call run_stage,eco/revb.tcl,$(ECO)/logs/eco.log)
	@grep -E "^eco [a-z]+: [0-9]+ s|^eco: " $(ECO)/logs/eco.log
	@head -6 $(ECO)/reports/revb_north_placed.rpt $(ECO)/reports/revb_north_routed.rpt
	@cat $(ECO)/reports/revb_summary.rpt

$(ECO)/final/acn.odb $(ECO)/final/acn.spef $(ECO)/final/acn.v: $(ECO)/final/acn.def

# GDS
ECO_GDS_ENV = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEF=$(MACRO_LEF) LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt \
    CELL_GDS="$(CELL_GDS)" GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)'

$(ECO)/gds.sum: $(ECO)/final/acn.def flow/gds.py FORCE
	$(call sum,$(ECO_GDS_ENV))
$(ECO)/final/acn.gds: $(ECO)/gds.sum
	@echo "gds: $(ECO)/logs/gds.log"
	@$(ECO_GDS_ENV) GDS_DEF=$(ECO)/final/acn.def GDS_OUT=$@ $(GDS_CMD) flow/gds.py > $(ECO)/logs/gds.log 2>&1 \
	    || { tail -20 $(ECO)/logs/gds.log; exit 1; }

runs/$(CONFIG)_revb_routed.png: $(ECO)/final/acn.def flow/picture.tcl
	@echo "picture: $@"
	@$(LAYOUT_ENV) PICTURE_DEF=$< PICTURE=$@ $(PICTURE_CMD) flow/picture.tcl > $(ECO)/logs/picture_routed.log 2>&1 \
	    || { tail -20 $(ECO)/logs/picture_routed.log; exit 1; }

# Feed points of the IR drop, as for the base.
signoff/$(CONFIG)_eco.sources.toml: $(ECO)/final/acn.def scripts/power_sources.py
	python3 scripts/power_sources.py --outline $(OUTLINE) $< > $@

# EQUIVALENCE
# The clock tree stage stitches the chains again, so the base's final netlist is proved as well as the
# stitched one.
FINAL_EQUIV_PASS := $(call equiv_pass,$(B)/final)
$(FINAL_EQUIV_PASS): private EQUIV_NETLIST = $(OWN_NETLIST)
$(FINAL_EQUIV_PASS): $(OWN_NETLIST)

.PHONY: equiv-final
equiv-final: $(FINAL_EQUIV_PASS)

# The netlist of the ECO's final database against the RTL.
ECO_EQUIV_PASS := $(call equiv_pass,$(ECO))
$(ECO_EQUIV_PASS): private EQUIV_NETLIST = $(ECO)/final/acn.v
$(ECO_EQUIV_PASS): $(ECO)/final/acn.v

.PHONY: revb equiv-revb signoff-revb
revb: $(ECO)/final/acn.gds

equiv-revb: $(ECO_EQUIV_PASS)

signoff-revb: $(ECO)/final/acn.gds signoff/$(CONFIG)_eco.sources.toml
	signoff run signoff/$(CONFIG)_eco.toml -D base=$(B) -D eco=$(ECO) -j $(SIGNOFF_JOBS) --out build/signoff/$(CONFIG)_eco \
	    $(SIGNOFF_ARGS)

# PER-PORT DISABLES
# The change of release 1.2 is a patch to copies of the frozen RTL, model and testbench. Both grades and both
# revisions take the same patched sources.
PD_PATCHES := eco/port_disable_rtl.patch eco/port_disable_bench.patch
PD_SOURCES := $(RTL_FILES) model/acn_model.sv tb/acn_tb.sv

$(PD_DIR)/sources.sum: $(PD_SOURCES) $(PD_PATCHES) FORCE
	$(call sum,patch -p1)
$(PD_DIR)/patched: $(PD_DIR)/sources.sum
	@rm -rf $(PD_DIR)/rtl $(PD_DIR)/model $(PD_DIR)/tb
	@mkdir -p $(PD_DIR)/rtl $(PD_DIR)/model $(PD_DIR)/tb
	@cp $(RTL_FILES) $(PD_DIR)/rtl/
	@cp model/acn_model.sv $(PD_DIR)/model/
	@cp tb/acn_tb.sv $(PD_DIR)/tb/
	@for patch in $(PD_PATCHES); do \
	    patch -p1 -s -d $(PD_DIR) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@find $(PD_DIR) -name '*.orig' -delete
	@touch $@

.PHONY: port-disable-sources
port-disable-sources: $(PD_DIR)/patched

# METAL-ONLY ECO
# The per-port disables are made from spare cells and wires on the routed database of a base or of revision
# B, each in a folder of its own.
METAL_SCRIPTS := eco/port_disable.tcl eco/held_wires.tcl $(filter-out $(FUNC_SDC),$(FLOW_ROUTE))

# $(call metal_eco,START_FOLDER,SDC)
define metal_eco
$(1)_metal/metal.sum: $(1)/final/acn.odb $(1)/final/acn.def $(METAL_SCRIPTS) $(2) FORCE
	$$(call sum,$$(LAYOUT_ENV))
$(1)_metal/final/acn.def: $(1)_metal/metal.sum
	$$(call run_stage,eco/port_disable.tcl,$(1)_metal/logs/metal.log)
	@grep -E "^eco: " $(1)_metal/logs/metal.log
	@cat $(1)_metal/reports/metal_summary.rpt
$(1)_metal/metal.sum $(1)_metal/final/acn.def: private FUNC_SDC = $(2)
$(1)_metal/metal.sum $(1)_metal/final/acn.def: private LAYOUT_ENV += FF_LIBS="$(FF_LIBS)" STAGE_DIR=$(1)_metal \
    METAL_START=$(1)/final/acn.odb
$(1)_metal/final/acn.odb $(1)_metal/final/acn.spef $(1)_metal/final/acn.v: $(1)_metal/final/acn.def
endef
$(eval $(call metal_eco,$(B),$(FUNC_SDC)))
$(eval $(call metal_eco,$(ECO),$(FUNC_REVB_SDC)))

# Netlist of the patched RTL for the grade, the reference of the changed layouts' equivalence, and its proof
# against the patched RTL.
include tools/netlist_equiv.mk
$(PD_SYNTH_DIR)/eqcheck/pass: private EQUIV_NETLIST = $(PD_SYNTH_DIR)/acn.v
$(PD_SYNTH_DIR)/eqcheck/pass: private SYNTH_DIR = $(PD_SYNTH_DIR)
$(PD_SYNTH_DIR)/eqcheck/pass: $(PD_SYNTH_DIR)/acn.v
$(PD_SYNTH_DIR)/synth.sum $(PD_SYNTH_DIR)/acn.v: private SYNTH_DIR = $(PD_SYNTH_DIR)
PD_RTL := $(addprefix $(PD_DIR)/,$(RTL_FILES))
$(PD_RTL): $(PD_DIR)/patched
$(PD_SYNTH_DIR)/synth.sum: $(PD_RTL) $(DESIGN_JSON) tools/synth.tcl tools/flow.mk $(FUNC_SDC) FORCE
	$(call sum,$(SYNTH_CMD))
$(PD_SYNTH_DIR)/acn.v: $(PD_SYNTH_DIR)/synth.sum
	@mkdir -p $(@D)/rtl
	@cp $(PD_RTL) $(@D)/rtl/
	@echo "synthesis of the patched RTL: $(@D)/synth.log"
	@$(SYNTH_CMD) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@python3 scripts/cell_counts.py $@ | tee $(@D)/counts.txt

# Equivalence of each changed layout with the patched RTL.
# $(call metal_checks,START_FOLDER,CONFIG_NAME,PIN_REVISION)
define metal_checks
$(1)_metal/named/acn.v: $(1)_metal/final/acn.v scripts/name_registers.py
	@mkdir -p $$(@D)
	python3 scripts/name_registers.py $$< $(1)_metal/final/acn_registers.txt $$@
# The patched RTL's synthesis is proved against that RTL, and the layout's netlist against the synthesis.
$(1)_metal/eqnet/pass: private EQUIV_NETLIST = $(1)_metal/named/acn.v
$(1)_metal/eqnet/pass: private GOLDEN_NETLIST = $(PD_SYNTH_DIR)/acn.v
$(1)_metal/eqnet/pass: private SYNTH_DIR = $(PD_SYNTH_DIR)
$(1)_metal/eqnet/pass: $(1)_metal/named/acn.v $(PD_SYNTH_DIR)/eqcheck/pass

$(1)_metal/gds.sum: $(1)_metal/final/acn.def flow/gds.py FORCE
	$$(call sum,$$(ECO_GDS_ENV))
$(1)_metal/final/acn.gds: $(1)_metal/gds.sum
	@echo "gds: $(1)_metal/logs/gds.log"
	@$$(ECO_GDS_ENV) GDS_DEF=$(1)_metal/final/acn.def GDS_OUT=$$@ $$(GDS_CMD) flow/gds.py > $(1)_metal/logs/gds.log 2>&1 \
	    || { tail -20 $(1)_metal/logs/gds.log; exit 1; }

signoff/$(2)_metal.sources.toml: $(1)_metal/final/acn.def scripts/power_sources.py
	python3 scripts/power_sources.py --outline $(OUTLINE) $$< > $$@

runs/$(notdir $(1))_metal_routed.png: $(1)_metal/final/acn.def flow/picture.tcl
	@echo "picture: $$@"
	@$$(LAYOUT_ENV) PICTURE_DEF=$$< PICTURE=$$@ $$(PICTURE_CMD) flow/picture.tcl > $(1)_metal/logs/picture_routed.log 2>&1 \
	    || { tail -20 $(1)_metal/logs/picture_routed.log; exit 1; }

.PHONY: signoff-$(2)-metal own-checks-$(2)-metal
signoff-$(2)-metal: $(1)_metal/final/acn.gds signoff/$(2)_metal.sources.toml $(PD_SYNTH_DIR)/acn.v
	signoff run signoff/$(2)_metal.toml -j $$(SIGNOFF_JOBS) --out build/signoff/$(2)_metal $$(SIGNOFF_ARGS)

# The own checks read the patched RTL where they simulate it. The design's file list stays the frozen one,
# so that no stage of the base sees the patch.
own-checks-$(2)-metal: $(1)_metal/eqnet/pass $(PD_RTL)
	$$(MAKE) own-checks CHECK_RTL_FILES="$(PD_RTL)" SPARES_UNUSED= OWN_DEF=$(1)_metal/final/acn.def \
	    SKEW_INPUT=$(1)_metal/final/acn.def CHECKS_DIR=$$(CHECKS_DIR)_$(notdir $(1))_metal PIN_REVISION=$(3)
endef
$(eval $(call metal_checks,$(B),$(CONFIG),base))
$(eval $(call metal_checks,$(ECO),$(CONFIG)_eco,B))

.PHONY: metal metal-base metal-revb equiv-metal
metal-base: $(B)_metal/final/acn.gds
metal-revb: $(ECO)_metal/final/acn.gds
metal: metal-base metal-revb
equiv-metal: $(B)_metal/eqnet/pass $(ECO)_metal/eqnet/pass
