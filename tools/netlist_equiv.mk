# EQUIVALENCE OF TWO NETLISTS
# A layout netlist against another netlist of the design, with the settings of the proof against the RTL.
# A metal change's layout is proved against the synthesis of the patched RTL, which is itself proved against
# that RTL: against the RTL directly the search found no relation between the registers within 1,716 s,
# where each of the two steps takes minutes. The reference run only writes the macros' boxes.
# The job is the RTL proof's with the golden netlist in the reference's place, read as cells.
eqcheck_netlist_job = $(subst coarse_cells: true,coarse_cells: false,$(subst ['in/ref.v'$(comma),['in/gold.v'$(comma),$(eqcheck_job)))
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
