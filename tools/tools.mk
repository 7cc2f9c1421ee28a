# SIMULATOR
SIM = poppy sim
SIM_VERILATE = poppy verilate

# PLACE AND ROUTE
PNR_THREADS = 8
PNR = laypnr -threads $(PNR_THREADS) -no_init -no_splash -exit

# SYNTHESIS
SYNTH_THREADS = 8
SYNTH = gatesyn

# Runs tools/synth.tcl for one level. Arguments: top, output folder, RTL
# files, SDC, macro Liberty, macro LEF, black boxes.
define synthesize
mkdir -p '$(2)'
rm -f $(2)/synth.v
SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_RTL='$(3)' SYNTH_SDC='$(4)' \
SYNTH_MACRO_LIBERTY='$(5)' SYNTH_LEF='$(SYNTH_CELL_LEF) $(6)' SYNTH_BLACKBOXES='$(7)' \
SYNTH_LIBERTY='$(SYNTH_CELL_LIBERTY)' SYNTH_DONT_USE='$(CELLLIST)/dont_use.txt' \
SYNTH_SDC_DIR='$(SDC_HELPER_DIR)' SYNTH_THREADS=$(SYNTH_THREADS) \
$(SYNTH) --run-record $(2)/synth.run.json tools/synth.tcl 2>&1 | tee $(2)/synth.log
endef

# EQUIVALENCE
EQ_THREADS = 4
EQ_BUDGET_S = 1800
EQCHECK = eqcheck

# Writes the reference, a copy of the netlist without the scan outputs and the
# job, then proves the netlist against the RTL. The checker refuses links and
# inputs in its own folder, so it runs in the real path with its inputs in
# in/. Arguments: work folder, top, RTL files, netlist, synthesis stages,
# clocks, scan outputs, constants, macro Liberty.
define equivalence
test -n '$(1)'
rm -rf $(1)
mkdir -p $(1)/in
$(SYNTH) ref --top $(2) --ignore-assertions $(foreach lib,$(EQ_LIBERTY) $(9),--lib $(lib)) \
  $(foreach port,$(7),--remove-port $(port)) --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3)
$(PYTHON) scripts/remove_outputs.py $(4) --top $(2) $(foreach port,$(7),--port $(port)) --out $(1)/in/net.v
for liberty in $(EQ_LIBERTY) $(9); do zcat -f $$liberty > $(1)/in/$$(basename $$liberty .gz); done
cp -r $(5) $(1)/in/stages
sed -e "s|@TOP@|$(2)|" \
    -e "s|@LIBERTY@|$(foreach lib,$(EQ_LIBERTY) $(9),'in/$(notdir $(lib:.gz=))',)|" \
    -e "s|@CLOCKS@|$(foreach clock,$(6),'$(clock)',)|" \
    -e "s|@CONSTANTS@|$(foreach pair,$(8),$(subst =,: ,$(pair)),)|" \
    -e "s|@BUDGET@|$(EQ_BUDGET_S)|" -e "s|@THREADS@|$(EQ_THREADS)|" \
    -e "s|,\]|]|g" -e "s|,}|}|g" tools/eqcheck.yaml > $(1)/job.yaml
cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml
endef

# Gate-level runs: four states, the kit's cell models without their timing
# blocks. The scan shift and four-state reset checks use it.
SIM_GATE = poppy sim -nospecify --threads 4

# White-box testbench build for the clock gate check: the simulator in its
# Verilator mode, with the options that the sign-off bench is built with.
# Arguments: build folder, source files (packages first).
define sim_build_bench
$(SIM_VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
  --Mdir $(1) --top-module tfu_tb -o bench $(2) > $(1).build.log 2>&1 || { tail -20 $(1).build.log; exit 1; }
endef

# RTL run of a self-checking test in four states. Arguments: top module,
# source files (packages first), log. The simulator exits 1 on $error.
define sim_run_rtl
$(SIM) --timescale 1ns/1ps --top $(1) $(2) > $(3) 2>&1
endef
