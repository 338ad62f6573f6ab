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
	python3 scripts/power_sources.py $< > $@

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
