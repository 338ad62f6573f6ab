# TOOLS
THREADS := 8
GATESYN := gatesyn
LAYPNR := laypnr
EQCHECK := eqcheck
OPENROAD := openroad

# Unstamped results keep stage sums steady from one run to the next.
export EDA_NO_STAMP := 1

# SYNTHESIS
SYNTH_ENV = THREADS=$(THREADS) TOP=$(TOP) RTL_FILES="$(SYNTH_RTL)" RTL_PARAMETERS="$(RTL_PARAMETERS)" \
    SYNTH_LIBS="$(SS_LIBS)" MACRO_LIB="$(MACRO_LIB)" TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" \
    MACRO_LEF="$(MACRO_LEF)" DONT_USE_CELLS="$(DONT_USE_CELLS)" SDC_FILE=$(FUNC_SDC) \
    SIGNOFF_SDC_DIR=/opt/signoff SYNTH_DIR=$(SYNTH_DIR) SYNTH_UNITS=$(SYNTH_UNITS)
SYNTH_CMD = $(SYNTH_ENV) $(GATESYN) tools/synth.tcl

# LAYOUT
# Each stage is an OpenROAD script; the layout tool runs it and leaves.
PNR_CMD = $(LAYPNR) -exit
PICTURE_CMD = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit
CHECK_CMD = $(OPENROAD) -no_init -exit

# A layout stage fails on the tool's own error exit, and on a constraint that matches nothing.
PNR_STOP := \[WARNING STA-[0-9]+\] .*not found|\[WARNING STA-0471\]
define run_stage
	@mkdir -p $(dir $(2))
	@echo "$(1): $(2)"
	@start=$$(date +%s); $(LAYOUT_ENV) $(PNR_CMD) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }; \
	    echo "$(1): $$(( $$(date +%s) - start )) s"
	@if grep -E '$(PNR_STOP)' $(2); then echo "$(1): a constraint matches nothing"; exit 1; fi
endef

# EQUIVALENCE
# A layout netlist against the RTL, with scan held off and the scan outputs taken off both sides. Both
# designs start from their resets, without which the search found no relation between the registers. The
# scan flops have no reset, so registers that no reset sets may take any value once the reset is over.
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the build folder's real
# path with its inputs one folder below.
EQ_BUDGET_S := 600
define eqcheck_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SS_LIBS) $(MACRO_LIB)))]
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, cfg_clk]
control_rule: off
constants: {scan_en: 0}
reset: {core_rst_n: 0, cfg_rst_n: 0}
reset_cycles: 2
unset_registers: chosen_after_reset
hints: ['in/stages']
budget_wall_s: $(EQ_BUDGET_S)
threads: $(THREADS)
report_json: 'report.json'
endef
empty :=
space := $(empty) $(empty)
comma := ,
export eqcheck_job

# A netlist is proved in the folder of its stage, FOLDER/eqcheck/pass. The stitched netlist is the default,
# and a stage that proves another sets EQUIV_NETLIST for its own target.
equiv_pass = $(1)/eqcheck/pass
EQUIV_PASS = $(call equiv_pass,$(B))
EQUIV_NETLIST = $(B)/3_stitch.v

.PHONY: eqcheck
eqcheck: $(EQUIV_PASS)

$(EQUIV_PASS): $(B)/3_stitch.odb

%/eqcheck/pass: $(B)/synth.sum tools/flow.mk tools/eqcheck_netlist.py
	@rm -f $@
	@dir=$$(readlink -f $*)/eqcheck; rm -rf $$dir; mkdir -p $$dir/in; \
	    echo "eqcheck: $(EQUIV_NETLIST), $$dir/eqcheck.log"; \
	    $(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIB)) $(addprefix -G ,$(RTL_PARAMETERS)) \
	        --remove-port scan_out -o $$dir/in/ref.v $(SYNTH_RTL) > $$dir/ref.log 2>&1 \
	        || { tail -20 $$dir/ref.log; exit 1; }; \
	    python3 tools/eqcheck_netlist.py $(EQUIV_NETLIST) $$dir/in/net.v; \
	    cp -r $(SYNTH_DIR)/stages $$dir/in/stages; \
	    echo "$$eqcheck_job" > $$dir/job.yaml; \
	    cd $$dir; start=$$(date +%s); status=0; $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	    echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s"; tail -5 eqcheck.log; \
	    test $$status -eq 0
	@touch $@

# CLOCK TREE
# Clock tree commands that take the layout tool's own options.
CLOCK_HOOK := tools/clock_tree.tcl

# GDS
# KLayout's Python module merges the cells' layouts into the routed design.
GDS_CMD = $(PYTHON_EXE)
