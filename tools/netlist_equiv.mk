# EQUIVALENCE OF TWO NETLISTS
# A layout netlist against another netlist of the design, with the settings of the proof against the RTL.
# A metal change's layout is proved against the synthesis of the patched RTL, which is itself proved against
# that RTL: against the RTL directly the search found no relation between the registers within 1,716 s,
# where each of the two steps takes minutes. The reference run only writes the macros' boxes.
define eqcheck_netlist_job
input_paths:
  - ['in/gold.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SS_LIBS) $(MACRO_LIB)))]
mode: replace
golden_x: free
coarse_cells: false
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
export eqcheck_netlist_job

# FOLDER/eqnet/pass proves EQUIV_NETLIST against GOLDEN_NETLIST, with the hints of SYNTH_DIR's synthesis.
%/eqnet/pass: tools/netlist_equiv.mk tools/eqcheck_netlist.py
	@rm -f $@
	@dir=$$(readlink -f $*)/eqnet; rm -rf $$dir; mkdir -p $$dir/in; \
	    echo "eqcheck: $(EQUIV_NETLIST) against $(GOLDEN_NETLIST), $$dir/eqcheck.log"; \
	    $(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIB)) \
	        --remove-port scan_out -o $$dir/in/ref.v $(SYNTH_RTL) > $$dir/ref.log 2>&1 \
	        || { tail -20 $$dir/ref.log; exit 1; }; \
	    python3 tools/eqcheck_netlist.py $(GOLDEN_NETLIST) $$dir/in/gold.v; \
	    python3 tools/eqcheck_netlist.py $(EQUIV_NETLIST) $$dir/in/net.v; \
	    cp -r $(SYNTH_DIR)/stages $$dir/in/stages; \
	    echo "$$eqcheck_netlist_job" > $$dir/job.yaml; \
	    cd $$dir; start=$$(date +%s); status=0; $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	    echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s"; tail -5 eqcheck.log; \
	    test $$status -eq 0
	@touch $@
