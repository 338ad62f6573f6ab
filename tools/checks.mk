# SIMULATION
SIM := poppy
SIM_THREADS := 4

# Netlists run in four states from an unknown start, with the kit's cell models and their timing blocks off.
# $(call netlist_sim,NETLIST,TESTBENCH,TOP,PLUSARGS)
netlist_sim = $(SIM) sim --threads $(SIM_THREADS) -nospecify -f $(CELL_MODELS) $(MACRO_MODEL) $(1) $(2) --top $(3) $(4)

# The RTL's assertions are dropped, because they fire on the unknown state ahead of the first reset. A metal
# change's checks give the patched RTL as CHECK_RTL_FILES.
# $(call rtl_sim,TESTBENCH,TOP,PLUSARGS)
CHECK_RTL_FILES ?= $(RTL_FILES)
rtl_sim = $(SIM) sim --threads $(SIM_THREADS) -nospecify --no-assert $(KIT_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    $(MACRO_MODEL) $(CHECK_RTL_FILES) $(1) --top $(2) $(3)
