# OWN CHECKS
# They read the final DEF and a netlist written from it, and build neither, so that they never start the
# layout flow. Another stage can be given, as in
# make own-checks OWN_NETLIST=build/acn/3_stitch.v OWN_DEF=build/acn/4_dpl.def
CHECKS_DIR := build/checks$(patsubst $(TOP)%,%,$(CONFIG))
OWN_DEF ?= $(B)/final/acn.def
OWN_NETLIST ?= $(CHECKS_DIR)/netlist/$(basename $(notdir $(OWN_DEF))).v
MACRO_MODEL := macros/fakeregfile_128x64.sv

include tools/checks.mk

# The routed design is kept as a DEF alone, so its netlist is written here whenever the DEF is newer.
$(CHECKS_DIR)/netlist/%.v: FORCE
	@mkdir -p $(@D)
	@test -f $(OWN_DEF) || { echo "$(OWN_DEF) is missing"; exit 1; }
	@if [ ! $@ -nt $(OWN_DEF) ]; then \
	    echo "netlist: $@ from $(OWN_DEF)"; \
	    $(LAYOUT_ENV) NETLIST_DEF=$(OWN_DEF) NETLIST_OUT=$@ $(CHECK_CMD) scripts/write_netlist.tcl > $@.log 2>&1 \
	        || { tail -20 $@.log; rm -f $@; exit 1; }; \
	fi

# $(call refused,COMMAND,LOG,MESSAGE) runs a check on a bad input, which must fail with the message.
define refused
	@mkdir -p $(dir $(strip $(2)))
	@if { $(1); } > $(strip $(2)) 2>&1; then echo "$(strip $(2)): the check passed a bad input"; exit 1; fi
	@grep -m 3 -E '$(strip $(3))' $(2) || { echo "$(strip $(2)): the check failed, but not with '$(strip $(3))'"; \
	    tail -5 $(2); exit 1; }
	@echo "$(strip $(2)): refused, as it must be"
endef

# CELL MODELS
# The kit models only the R cells. Copies renamed for the L and SL cells are made at run time.
CELL_DIR := $(CHECKS_DIR)/cells
KIT_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS := $(addprefix $(KIT_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
CELL_MODELS := $(CELL_DIR)/models.f

$(CELL_MODELS): $(KIT_MODELS)
	@mkdir -p $(@D)
	@rm -f $@.new
	@for vt in R L SL; do \
	    for model in $^; do \
	        copy=$(@D)/$${vt}_$$(basename $$model); \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$copy; \
	        echo $$copy >> $@.new; \
	    done; \
	done
	@mv $@.new $@

# SCAN SHIFT
# The testbench learns each chain's length and inversion from the shift itself. The flop count comes from
# the netlist, so a flop left out of every chain is seen. Loads coded by chain and position then compare
# every flop with its place in the order file of the clock tree stage, which is turned into an include here.
SCAN_ORDER ?= $(B)/scan_chains_reordered.txt

# $(call scan_shift,NETLIST,INCLUDE_DIR)
scan_shift = flops=$$(grep -cE '^\s*SDF[HL]x' $(1)) && \
    python3 scripts/scan_order.py $(SCAN_ORDER) $(2)/scan_order.svh && \
    $(call netlist_sim,$(1),scripts/scan_shift_tb.sv,scan_shift_tb,+incdir+$(2) +flops=$$flops)

.PHONY: check-scan
check-scan: $(CELL_MODELS) $(OWN_NETLIST) scripts/scan_order.py
	@mkdir -p $(CHECKS_DIR)/scan
	@test -f $(SCAN_ORDER) || { echo "$(SCAN_ORDER) is missing"; exit 1; }
	@echo "scan shift: $(OWN_NETLIST) in the order of $(SCAN_ORDER), $(CHECKS_DIR)/scan/shift.log"
	@{ $(call scan_shift,$(OWN_NETLIST),$(CHECKS_DIR)/scan); } > $(CHECKS_DIR)/scan/shift.log 2>&1 \
	    || { tail -25 $(CHECKS_DIR)/scan/shift.log; exit 1; }
	@grep -E '^scan order: [0-9]+ of' $(CHECKS_DIR)/scan/shift.log
	@grep '^scan shift: PASS' $(CHECKS_DIR)/scan/shift.log

# The reordered netlist keeps every chain's length and inversion, so only the loads can see it.
.PHONY: check-scan-bad
check-scan-bad: $(CELL_MODELS) $(OWN_NETLIST) scripts/netlist_fault.py scripts/scan_order.py
	@mkdir -p $(CHECKS_DIR)/bad/scan
	@test -f $(SCAN_ORDER) || { echo "$(SCAN_ORDER) is missing"; exit 1; }
	@for fault in swap-scan open-scan reorder-scan; do \
	    python3 scripts/netlist_fault.py $$fault $(OWN_NETLIST) $(CHECKS_DIR)/bad/$$fault.v; \
	done
	$(call refused,$(call scan_shift,$(CHECKS_DIR)/bad/swap-scan.v,$(CHECKS_DIR)/bad/scan),\
	    $(CHECKS_DIR)/bad/swap-scan.log,chain [25] cycle)
	$(call refused,$(call scan_shift,$(CHECKS_DIR)/bad/open-scan.v,$(CHECKS_DIR)/bad/scan),\
	    $(CHECKS_DIR)/bad/open-scan.log,stayed unknown)
	$(call refused,$(call scan_shift,$(CHECKS_DIR)/bad/reorder-scan.v,$(CHECKS_DIR)/bad/scan),\
	    $(CHECKS_DIR)/bad/reorder-scan.log,scan order: chain 3 position (10|20))

# RESET FROM AN UNKNOWN STATE
# Three orders of the resets, each from an unknown start, on the netlist and on the RTL.
RESET_ORDERS := both core_first cfg_first

.PHONY: check-reset-x
check-reset-x: $(CELL_MODELS) $(OWN_NETLIST)
	@mkdir -p $(CHECKS_DIR)/reset_x
	@echo "reset x: $(OWN_NETLIST) and the RTL, $(CHECKS_DIR)/reset_x/"
	@for order in $(RESET_ORDERS); do \
	    log=$(CHECKS_DIR)/reset_x/netlist_$$order.log; \
	    $(call netlist_sim,$(OWN_NETLIST),scripts/reset_x_tb.sv,reset_x_tb,+order=$$order) > $$log 2>&1 \
	        || { tail -25 $$log; exit 1; }; \
	    echo "netlist: $$(grep '^reset x: PASS' $$log)"; \
	    log=$(CHECKS_DIR)/reset_x/rtl_$$order.log; \
	    $(call rtl_sim,scripts/reset_x_tb.sv,reset_x_tb,+order=$$order) > $$log 2>&1 \
	        || { tail -25 $$log; exit 1; }; \
	    echo "RTL:     $$(grep '^reset x: PASS' $$log)"; \
	done

.PHONY: check-reset-x-bad
check-reset-x-bad: $(CELL_MODELS) $(OWN_NETLIST) scripts/netlist_fault.py
	@mkdir -p $(CHECKS_DIR)/bad
	@python3 scripts/netlist_fault.py hold-ready $(OWN_NETLIST) $(CHECKS_DIR)/bad/hold-ready.v
	$(call refused,$(call netlist_sim,$(CHECKS_DIR)/bad/hold-ready.v,scripts/reset_x_tb.sv,reset_x_tb,+order=both),\
	    $(CHECKS_DIR)/bad/hold-ready.log,req_ready is)

# SLVT SHARE
SLVT_INPUT ?= $(OWN_DEF)

.PHONY: check-slvt check-slvt-bad
check-slvt:
	@tclsh scripts/check_slvt.tcl $(SLVT_INPUT)

check-slvt-bad:
	$(call refused,tclsh scripts/check_slvt.tcl tests/cases/slvt_share.def,$(CHECKS_DIR)/bad/slvt.log,FAIL +slvt share)

# UTILIZATION, OUTLINE AND PIN SIDES
# The floorplan check judges its utilization against the placed target and exits 1 on the final design, so
# its exit status is passed over and only its outline and pin lines are taken.
.PHONY: check-util check-util-bad check-outline check-outline-bad
check-util:
	@mkdir -p $(CHECKS_DIR)
	@$(LAYOUT_ENV) CHECK_DEF=$(OWN_DEF) $(CHECK_CMD) scripts/check_utilization.tcl > $(CHECKS_DIR)/utilization.log 2>&1 \
	    || { grep -E '^FAIL|ERROR' $(CHECKS_DIR)/utilization.log || tail -5 $(CHECKS_DIR)/utilization.log; exit 1; }
	@grep '^pass  utilization' $(CHECKS_DIR)/utilization.log

# The second case is 55.0% full, which the old tolerance of two points either side passed.
check-util-bad:
	$(call refused,$(LAYOUT_ENV) CHECK_DEF=tests/cases/utilization_low.def $(CHECK_CMD) scripts/check_utilization.tcl,\
	    $(CHECKS_DIR)/bad/utilization.log,FAIL +utilization)
	$(call refused,$(LAYOUT_ENV) CHECK_DEF=tests/cases/utilization_short.def $(CHECK_CMD) scripts/check_utilization.tcl,\
	    $(CHECKS_DIR)/bad/utilization_short.log,FAIL +utilization: 55.0%)

PIN_REVISION ?= base
outline_check = $(LAYOUT_ENV) CHECK_DEF=$(1) PIN_REVISION=$(PIN_REVISION) $(CHECK_CMD) scripts/check_floorplan.tcl > $(2) 2>&1 || true; \
    grep -E '^(pass|FAIL)  (outline|pins):' $(2); \
    test $$(grep -cE '^pass  (outline|pins):' $(2)) -eq 2

check-outline:
	@mkdir -p $(CHECKS_DIR)
	@echo "outline and pins: $(OWN_DEF), $(CHECKS_DIR)/outline.log"
	@$(call outline_check,$(OWN_DEF),$(CHECKS_DIR)/outline.log) \
	    || { echo "outline or pin sides failed, or the check did not reach them"; exit 1; }

check-outline-bad: scripts/turn_outline.py
	@mkdir -p $(CHECKS_DIR)/bad
	@python3 scripts/turn_outline.py $(OWN_DEF) $(CHECKS_DIR)/bad/turned.def
	$(call refused,$(call outline_check,$(CHECKS_DIR)/bad/turned.def,$(CHECKS_DIR)/bad/turned.check.log),\
	    $(CHECKS_DIR)/bad/turned.log,FAIL +(outline|pins))

# SPARE CELLS
# Every spare keeps the type and place that the placement stage planned. In a base and in revision B every
# spare is also still unused; a metal change clears SPARES_UNUSED.
SPARE_PLAN ?= $(B)/spares.txt
SPARES_UNUSED ?= --unused

.PHONY: check-spares check-spares-bad
check-spares: scripts/check_spares.py
	@python3 scripts/check_spares.py $(SPARE_PLAN) $(OWN_DEF) $(SPARES_UNUSED)

check-spares-bad: scripts/check_spares.py scripts/eco_fault.py
	@mkdir -p $(CHECKS_DIR)/bad
	@python3 scripts/eco_fault.py change-spares $(OWN_DEF) $(CHECKS_DIR)/bad/spares.def
	$(call refused,python3 scripts/check_spares.py $(SPARE_PLAN) $(CHECKS_DIR)/bad/spares.def,\
	    $(CHECKS_DIR)/bad/spares.log,FAIL +spares: 2 faults)

# FEED POINTS
# The released M8 phase on the compact die leaves VSS a row short, which the feed-point script must refuse.
.PHONY: check-sources-bad
check-sources-bad: scripts/power_sources.py
	$(call refused,python3 scripts/power_sources.py --outline released $(OWN_DEF),$(CHECKS_DIR)/bad/sources.log,\
	    rows over the 189.0 um die)

# ALL
.PHONY: own-checks own-checks-bad
own-checks: check-scan check-reset-x check-slvt check-util check-outline check-spares
own-checks-bad: check-scan-bad check-reset-x-bad check-slvt-bad check-util-bad check-outline-bad check-spares-bad

# ECO CLOCK TREE AND CHANGE COUNT
# Revision B against the routed base. Each layout is read with its own SPEF at SS and FF into a snapshot of
# its clock trees, sink arrivals and placement, and the two snapshots are compared. A snapshot is kept while
# it is newer than its inputs.
ECO_CHECK_BASE_DEF ?= $(B)/final/acn.def
ECO_CHECK_BASE_SPEF ?= $(B)/final/acn.spef
ECO_CHECK_REVISION_DEF ?= $(ECO)/final/acn.def
ECO_CHECK_REVISION_SPEF ?= $(ECO)/final/acn.spef
ECO_CHECK_DIR ?= $(CHECKS_DIR)/eco
ECO_CHECK_THREADS := 2
ECO_CHECK_LIMIT := 3
# A sink may move by 5 ps at either corner, under the 8 ps hold uncertainty. The clock wires themselves are
# compared too, so the delay test only has to catch what the cells, places and wires do not. The revision's
# new routes beside port 3's leaf clock wire moved 66 of its sinks by up to 2.6 ps at SS with every clock cell,
# net and wire unchanged, while one leaf clock buffer a size smaller moved its sinks by 3.4 ps, and new routes on
# the track next to held clock wires moved 266 sinks by up to 8.6 ps. The base extracted again from its DEF
# moved every sink by 4 to 6 ps, so both SPEF files must come from the same extraction flow.
ECO_CHECK_TOLERANCE := 5
ECO_CHECK_ENV = $(LAYOUT_ENV) FF_LIBS="$(FF_LIBS)" THREADS=$(ECO_CHECK_THREADS)

# $(call eco_snapshot,DEF,SPEF,SNAPSHOT)
eco_snapshot = ( if [ -f $(1) ] && [ -f $(2) ] && [ "$$(head -1 $(3) 2>/dev/null)" = "design $(1) $(2)" ] \
        && [ $(3) -nt $(1) ] && [ $(3) -nt $(2) ] && [ $(3) -nt scripts/clock_snapshot.tcl ] && [ $(3) -nt $(FUNC_SDC) ]; then \
        echo "snapshot: $(3) kept"; \
    else \
        rm -f $(3); \
        $(ECO_CHECK_ENV) SNAPSHOT_DEF=$(1) SNAPSHOT_SPEF=$(2) SNAPSHOT_OUT=$(3) $(CHECK_CMD) scripts/clock_snapshot.tcl \
            > $(3).log 2>&1 || { grep -E '^FAIL|ERROR' $(3).log || tail -5 $(3).log; exit 1; }; \
        grep '^snapshot' $(3).log; \
    fi )
eco_compare = tclsh scripts/check_eco.tcl $(1) $(2) $(ECO_CHECK_TOLERANCE) $(ECO_CHECK_LIMIT)

.PHONY: check-eco check-eco-bad
check-eco: scripts/clock_snapshot.tcl scripts/check_eco.tcl
	@mkdir -p $(ECO_CHECK_DIR)
	@echo "eco check: $(ECO_CHECK_REVISION_DEF) against $(ECO_CHECK_BASE_DEF), $(ECO_CHECK_DIR)/check.log"
	@status=0; \
	    $(call eco_snapshot,$(ECO_CHECK_BASE_DEF),$(ECO_CHECK_BASE_SPEF),$(ECO_CHECK_DIR)/base.snapshot) & base=$$!; \
	    $(call eco_snapshot,$(ECO_CHECK_REVISION_DEF),$(ECO_CHECK_REVISION_SPEF),$(ECO_CHECK_DIR)/revision.snapshot) \
	        || status=1; \
	    wait $$base || status=1; \
	    $(call eco_compare,$(ECO_CHECK_DIR)/base.snapshot,$(ECO_CHECK_DIR)/revision.snapshot) \
	        | tee $(ECO_CHECK_DIR)/check.log || status=1; \
	    python3 scripts/clock_wires.py $(ECO_CHECK_BASE_DEF) $(ECO_CHECK_REVISION_DEF) \
	        | tee -a $(ECO_CHECK_DIR)/check.log || status=1; \
	    exit $$status

# Bad revisions made from the base: its clock root buffer two sizes smaller, 4% of its cells moved one site,
# and one leaf clock wire moved one track. The snapshots are written side by side on one thread each.
ECO_BAD_DIR := $(ECO_CHECK_DIR)/bad
$(ECO_BAD_DIR)/resized_clock.def: $(ECO_CHECK_BASE_DEF) scripts/eco_fault.py
	@mkdir -p $(@D)
	@python3 scripts/eco_fault.py resize-clock $< $@
$(ECO_BAD_DIR)/moved_clock_wire.def: $(ECO_CHECK_BASE_DEF) scripts/eco_fault.py
	@mkdir -p $(@D)
	@python3 scripts/eco_fault.py move-clock-wire $< $@
$(ECO_BAD_DIR)/moved_cells.def: $(ECO_CHECK_BASE_DEF) scripts/eco_fault.py
	@mkdir -p $(@D)
	@python3 scripts/eco_fault.py move-cells --percent 4 $< $@

check-eco-bad: ECO_CHECK_THREADS = 1
check-eco-bad: $(ECO_BAD_DIR)/resized_clock.def $(ECO_BAD_DIR)/moved_cells.def $(ECO_BAD_DIR)/moved_clock_wire.def \
    scripts/clock_snapshot.tcl scripts/check_eco.tcl scripts/clock_wires.py
	@$(call eco_snapshot,$(ECO_CHECK_BASE_DEF),$(ECO_CHECK_BASE_SPEF),$(ECO_CHECK_DIR)/base.snapshot) & \
	    for bad in resized_clock moved_cells; do \
	        $(call eco_snapshot,$(ECO_BAD_DIR)/$$bad.def,$(ECO_CHECK_BASE_SPEF),$(ECO_BAD_DIR)/$$bad.snapshot) & \
	    done; \
	    wait
	$(call refused,$(call eco_snapshot,$(ECO_BAD_DIR)/resized_clock.def,$(ECO_CHECK_BASE_SPEF),$(ECO_BAD_DIR)/resized_clock.snapshot) \
	    && $(call eco_compare,$(ECO_CHECK_DIR)/base.snapshot,$(ECO_BAD_DIR)/resized_clock.snapshot),\
	    $(ECO_BAD_DIR)/resized_clock.log,FAIL +clock tree: .*cells resized 1)
	$(call refused,$(call eco_snapshot,$(ECO_BAD_DIR)/moved_cells.def,$(ECO_CHECK_BASE_SPEF),$(ECO_BAD_DIR)/moved_cells.snapshot) \
	    && $(call eco_compare,$(ECO_CHECK_DIR)/base.snapshot,$(ECO_BAD_DIR)/moved_cells.snapshot),\
	    $(ECO_BAD_DIR)/moved_cells.log,FAIL +eco changes: [0-9]+ added)
	$(call refused,$(call eco_snapshot,$(ECO_CHECK_BASE_DEF),$(ECO_BAD_DIR)/missing.spef,$(ECO_BAD_DIR)/missing.snapshot) \
	    && $(call eco_compare,$(ECO_CHECK_DIR)/base.snapshot,$(ECO_BAD_DIR)/missing.snapshot),\
	    $(ECO_BAD_DIR)/missing_spef.log,FAIL +clock tree: .*missing.spef is missing)
	$(call refused,python3 scripts/clock_wires.py $(ECO_CHECK_BASE_DEF) $(ECO_BAD_DIR)/moved_clock_wire.def,\
	    $(ECO_BAD_DIR)/moved_clock_wire.log,FAIL +clock wires: .* 1 rerouted)

# CLOCK PHASE
# The phase error of cfg_clk against core_clk at the pins that the crossing paths allow, at each corner, on
# the layout and parasitics of a full sign-off run. The integration notes give the figures.
PHASE_RUN ?= $(SIGNOFF_OUT)

.PHONY: clock-phase
clock-phase:
	@for corner in slow fast; do \
	    spef=$(PHASE_RUN)/parasitics/$$( [ $$corner = slow ] && echo SS || echo FF ).spef; \
	    $(LAYOUT_ENV) FF_LIBS="$(FF_LIBS)" PHASE_CORNER=$$corner PHASE_DEF=$(PHASE_RUN)/layout/final.def \
	        PHASE_SPEF=$$spef $(CHECK_CMD) scripts/clock_phase.tcl > $(PHASE_RUN)/clock_phase_$$corner.log 2>&1 \
	        || { tail -5 $(PHASE_RUN)/clock_phase_$$corner.log; exit 1; }; \
	    grep -E "^(slow|fast)" $(PHASE_RUN)/clock_phase_$$corner.log; \
	done
