.PHONY: project-checks project-check-cases check-scan check-scan-partition check-scan-top check-scan-cases \
  check-reset check-reset-partition check-reset-top check-reset-cases flat-timing flat-timing-cases \
  clock-report clock-report-partition clock-report-top clock-report-cases check-m7-tracks check-m7-tracks-cases \
  check-strap-alignment check-strap-alignment-cases cell-budget cell-budget-cases boundary-report boundary-report-cases \
  boundary-report-margin-case

# INPUTS
# Until the levels are routed the checks read the placed stage, and flat
# timing runs without parasitics. Set CHECK_STAGE = final once final.v and
# final.def exist. The clock tree stage stitches the chains again, so the
# final stage reads the chain order that it wrote.
CHECKS = $(BUILD)/checks$(grade_suffix)
CHECK_THREADS = 4
CHECK_STAGE = placed
check_netlist = $(BUILD)/$(1)/$(CHECK_STAGE).v
check_layout = $(BUILD)/$(1)/$(CHECK_STAGE).def
check_chains = $(BUILD)/$(1)/scan_chains$(if $(filter placed,$(CHECK_STAGE)),,_tree).txt
PARASITICS_DIR = $(BUILD)/signoff
check_spef = $(PARASITICS_DIR)/$(1)/parasitics/$(2).spef
PARTITION_COPIES = 0 1 2 3

# Each check-*-cases target shows its check refusing a bad input.
project-checks: check-scan check-reset flat-timing flat-timing-reference-case clock-report check-m7-tracks check-strap-alignment cell-budget \
  boundary-report boundary-report-margin-case view-check view-check-flow-view-case clock-gate-check \
  check-scan-ports-top-cases boundary-report-maximums boundary-report-maximums-case boundary-report-output-case \
  check-spares check-scan-ports
project-check-cases: check-scan-cases check-reset-cases flat-timing-cases clock-report-cases check-m7-tracks-cases \
  cell-budget-cases boundary-report-cases clock-gate-check-cases \
  check-strap-alignment-cases check-scan-ports-cases check-spares-cases

# GATE-LEVEL SIMULATION
# Netlists run from X in four states, with the kit's cell models and the
# project's own models of the clock gate and the SRAMs.
KIT_CELL_MODELS = $(PLATFORM)/verilog/stdcell
GATE_MODELS = tests/cells/ICGx2_ASAP7_75t_R.v tb/models/fakeram7_128x64.sv tb/models/fakeregfile_64x64.sv
gate_sim = --kit-models $(KIT_CELL_MODELS) $(foreach model,$(GATE_MODELS),--models $(model)) --sim '$(SIM_GATE)'

define require_gate_sim
@test -n '$(SIM_GATE)' || { echo "$(1): FAIL: SIM_GATE, the simulator command for netlists, is not defined in tools/tools.mk"; exit 2; }
endef

# SCAN SHIFT
# Both modes of test are held on and the resets released, and every clock
# runs at the shift period of the specification.
SHIFT_PERIOD_NS = 10
scan_shift = $(PYTHON) -B scripts/scan_shift_check.py --period-ns $(SHIFT_PERIOD_NS) $(gate_sim) \
  --hold scan_en=1 --hold scan_mode=1 --hold core_rst_n=1
PARTITION_CHAIN_PORTS = u_partition0:0 u_partition1:16 u_partition2:32 u_partition3:48
partition_chains = $(foreach copy,$(PARTITION_CHAIN_PORTS),--chains $(call check_chains,$(PARTITION_NAME)):$(copy))

check-scan: check-scan-partition check-scan-top

check-scan-partition:
	$(call require_gate_sim,scan_shift_check)
	$(scan_shift) --top filter_partition --netlist $(call check_netlist,$(PARTITION_NAME)) \
	  --chains $(call check_chains,$(PARTITION_NAME)) --work $(CHECKS)/scan_partition

check-scan-top:
	$(call require_gate_sim,scan_shift_check)
	$(scan_shift) --top texture_filter --netlist $(call check_netlist,$(TOP_NAME)) \
	  --netlist $(call check_netlist,$(PARTITION_NAME)) --hold ring_rst_n=1 \
	  --chains $(call check_chains,$(TOP_NAME)) $(partition_chains) --work $(CHECKS)/scan_top

# A chain list with two neighbours swapped, and a netlist with one link tied
# low, must both fail at the flop where the chain breaks.
SCAN_CASES = $(CHECKS)/scan_cases

check-scan-cases:
	$(call require_gate_sim,scan_shift_check)
	$(PYTHON) tests/cases/scan_chain_break.py --chains $(call check_chains,$(PARTITION_NAME)) \
	  --netlist $(call check_netlist,$(PARTITION_NAME)) --out $(SCAN_CASES)
	status=0; $(scan_shift) --top filter_partition --netlist $(call check_netlist,$(PARTITION_NAME)) \
	  --chains $(SCAN_CASES)/chains_swapped.txt --work $(SCAN_CASES)/swapped > $(SCAN_CASES)/swapped.txt 2>&1 || status=$$?; \
	  grep "^scan_shift_check" $(SCAN_CASES)/swapped.txt; \
	  test $$status -eq 1 && grep -q "chain 3: shift .*: first wrong flop at position 100" $(SCAN_CASES)/swapped.txt
	status=0; $(scan_shift) --top filter_partition --netlist $(SCAN_CASES)/netlist_cut.v \
	  --chains $(call check_chains,$(PARTITION_NAME)) --work $(SCAN_CASES)/cut > $(SCAN_CASES)/cut.txt 2>&1 || status=$$?; \
	  grep "^scan_shift_check" $(SCAN_CASES)/cut.txt; \
	  test $$status -eq 1 && grep -q "chain 3: 335 flops listed, scan_out known after" $(SCAN_CASES)/cut.txt
	@echo "scan_shift_check refused both broken chains"

# SCAN PORTS
# Every load that a scan_in port reaches through buffers and inverters is an
# SI pin or a scan_in pin of a partition, every scan_out port is driven
# through buffers and inverters by the QN pin of a scan flop or the scan_out
# pin of a partition, and every SE pin follows scan_en with an even number of
# inversions. The false setup paths from the core scan_in ports and to the
# core scan_out ports in the 1.2 GHz grade's func constraints rest on this.
scan_ports = $(PYTHON) -B scripts/scan_port_check.py --block filter_partition

.PHONY: check-scan-ports check-scan-ports-cases
check-scan-ports:
	$(scan_ports) --netlist $(call check_netlist,$(TOP_NAME)) --top texture_filter \
	  --netlist $(call check_netlist,$(PARTITION_NAME)) --top filter_partition

# Copies of the partition in which the buffer on scan_in[3] (the port itself
# in the placed netlist) also drives a D pin, one SE pin is tied low, another
# hangs on an inverted scan_en and the link in front of scan_out[3] takes a
# logic gate's output must each fail there. The gate net is a synthesis name,
# so the case generator checks that a logic gate drives it and writes that
# gate down for the comparison.
SCAN_PORT_CASES = $(CHECKS)/scan_port_cases
SCAN_PORT_DATA_FLOP = u_interpolator.u_channel_blue.exponent_e5[13]$$_DFF_P_
SCAN_PORT_TIED_FLOP = u_fill_buffer.blocking[74]$$_DFFE_PP_
SCAN_PORT_INVERTED_FLOP = u_bank_arbiter.select_quad[4]$$_DFF_P_
SCAN_PORT_GATE_NET = _05927_

check-scan-ports-cases:
	$(PYTHON) -B tests/cases/scan_port_cut.py --netlist $(call check_netlist,$(PARTITION_NAME)) --top filter_partition \
	  --port 'scan_in[3]' --data-flop '$(SCAN_PORT_DATA_FLOP)' --tied-flop '$(SCAN_PORT_TIED_FLOP)' \
	  --inverted-flop '$(SCAN_PORT_INVERTED_FLOP)' --out-port 'scan_out[3]' --gate-net '$(SCAN_PORT_GATE_NET)' \
	  --out $(SCAN_PORT_CASES)
	status=0; $(scan_ports) --netlist $(SCAN_PORT_CASES)/scan_in_to_data.v --top filter_partition \
	  > $(SCAN_PORT_CASES)/scan_in_to_data.txt 2>&1 || status=$$?; \
	  grep "^scan_port_check" $(SCAN_PORT_CASES)/scan_in_to_data.txt; \
	  test $$status -eq 1 && tail -1 $(SCAN_PORT_CASES)/scan_in_to_data.txt \
	    | grep -qxF 'scan_port_check: FAIL: filter_partition: scan_in[3] reaches D of scan flop $(SCAN_PORT_DATA_FLOP)'
	status=0; $(scan_ports) --netlist $(SCAN_PORT_CASES)/enable_tied.v --top filter_partition \
	  > $(SCAN_PORT_CASES)/enable_tied.txt 2>&1 || status=$$?; \
	  grep "^scan_port_check" $(SCAN_PORT_CASES)/enable_tied.txt; \
	  test $$status -eq 1 && tail -1 $(SCAN_PORT_CASES)/enable_tied.txt \
	    | grep -qxF 'scan_port_check: FAIL: filter_partition: SE of scan flop $(SCAN_PORT_TIED_FLOP) is tied low'
	status=0; $(scan_ports) --netlist $(SCAN_PORT_CASES)/enable_inverted.v --top filter_partition \
	  > $(SCAN_PORT_CASES)/enable_inverted.txt 2>&1 || status=$$?; \
	  grep "^scan_port_check" $(SCAN_PORT_CASES)/enable_inverted.txt; \
	  test $$status -eq 1 && tail -1 $(SCAN_PORT_CASES)/enable_inverted.txt \
	    | grep -qxF 'scan_port_check: FAIL: filter_partition: SE of scan flop $(SCAN_PORT_INVERTED_FLOP) follows scan_en inverted (1 inverter)'
	status=0; $(scan_ports) --netlist $(SCAN_PORT_CASES)/scan_out_from_gate.v --top filter_partition \
	  > $(SCAN_PORT_CASES)/scan_out_from_gate.txt 2>&1 || status=$$?; \
	  grep "^scan_port_check" $(SCAN_PORT_CASES)/scan_out_from_gate.txt; \
	  test $$status -eq 1 && tail -1 $(SCAN_PORT_CASES)/scan_out_from_gate.txt \
	    | grep -qxF "scan_port_check: FAIL: filter_partition: scan_out[3] leads back to $$(cat $(SCAN_PORT_CASES)/scan_out_from_gate.driver)"
	@echo "scan_port_check refused, in the partition, the scan_in port on a D pin, the tied SE pin, the inverted one and the scan_out port on a gate"

# Copies of the top, read with the real partition beside them, in which the
# chain behind scan_in[0] also drives pix_data[0] of u_partition0, or the link
# in front of scan_out[0] takes res_valid of u_partition0 in place of its
# scan_out[0], must each fail at the top. The top is
# placed only in a whole build, so these run with the project checks.
.PHONY: check-scan-ports-top-cases
check-scan-ports-top-cases:
	$(PYTHON) -B tests/cases/scan_port_top_cut.py --netlist $(call check_netlist,$(TOP_NAME)) --top texture_filter \
	  --block-netlist $(call check_netlist,$(PARTITION_NAME)) --block filter_partition \
	  --in-port 'scan_in[0]' --data-pin 'u_partition0/pix_data[0]' --out-port 'scan_out[0]' \
	  --driver-pin u_partition0/res_valid --out $(SCAN_PORT_CASES)
	status=0; $(scan_ports) --netlist $(SCAN_PORT_CASES)/scan_in_to_partition_data.v --top texture_filter \
	  --netlist $(call check_netlist,$(PARTITION_NAME)) --top filter_partition \
	  > $(SCAN_PORT_CASES)/scan_in_to_partition_data.txt 2>&1 || status=$$?; \
	  grep "^scan_port_check" $(SCAN_PORT_CASES)/scan_in_to_partition_data.txt; \
	  test $$status -eq 1 && tail -1 $(SCAN_PORT_CASES)/scan_in_to_partition_data.txt \
	    | grep -qxF 'scan_port_check: FAIL: texture_filter: scan_in[0] reaches pin pix_data[0] of u_partition0 (filter_partition)'
	status=0; $(scan_ports) --netlist $(SCAN_PORT_CASES)/scan_out_from_partition_output.v --top texture_filter \
	  --netlist $(call check_netlist,$(PARTITION_NAME)) --top filter_partition \
	  > $(SCAN_PORT_CASES)/scan_out_from_partition_output.txt 2>&1 || status=$$?; \
	  grep "^scan_port_check" $(SCAN_PORT_CASES)/scan_out_from_partition_output.txt; \
	  test $$status -eq 1 && tail -1 $(SCAN_PORT_CASES)/scan_out_from_partition_output.txt \
	    | grep -qxF 'scan_port_check: FAIL: texture_filter: scan_out[0] leads back to pin res_valid of u_partition0 (filter_partition)'
	@echo "scan_port_check refused, at the top, the scan_in port on a partition data pin and the scan_out port fed from a partition data output"

# RESET STATE
# Each level's resets are asserted from the start, with every other input
# held at 0, and released after 16 cycles of their clocks.
reset_state = $(PYTHON) -B scripts/reset_state_check.py $(gate_sim)
PARTITION_CONTROL = pix_credit fill_credit res_valid stat_conflict
TOP_CORE_CONTROL = req_ready fill_ready ret_valid
TOP_RING_CONTROL = ring_out_valid
reset_partition = --top filter_partition --clock core_clk=$(CORE_PERIOD_NS) --reset core_rst_n=core_clk \
  $(foreach port,$(PARTITION_CONTROL),--output $(port)=core_clk)

check-reset: check-reset-partition check-reset-top

check-reset-partition:
	$(call require_gate_sim,reset_state_check)
	$(reset_state) $(reset_partition) --netlist $(call check_netlist,$(PARTITION_NAME)) --work $(CHECKS)/reset_partition

check-reset-top:
	$(call require_gate_sim,reset_state_check)
	$(reset_state) --top texture_filter --netlist $(call check_netlist,$(TOP_NAME)) \
	  --netlist $(call check_netlist,$(PARTITION_NAME)) \
	  --clock core_clk=$(CORE_PERIOD_NS) --clock ring_clk=4.0 --reset core_rst_n=core_clk --reset ring_rst_n=ring_clk \
	  $(foreach port,$(TOP_CORE_CONTROL),--output $(port)=core_clk) \
	  $(foreach port,$(TOP_RING_CONTROL),--output $(port)=ring_clk) --work $(CHECKS)/reset_top

# The first entry of the fill buffer without its reset keeps its unknown
# start value, which reaches fill_credit once the reset is released. The
# pixel queue's head entry served until release 1.3, whose synthesis takes
# that entry's reset through other logic.
RESET_CASES = $(CHECKS)/reset_cases

check-reset-cases:
	$(call require_gate_sim,reset_state_check)
	$(PYTHON) -B tests/cases/reset_cut.py --netlist $(call check_netlist,$(PARTITION_NAME)) --top filter_partition \
	  --flop 'u_fill_buffer.entry_valid[0]$$_DFF_P_' --reset-flop 'reset_n$$_DFF_P_' --out $(RESET_CASES)/netlist_cut.v
	status=0; $(reset_state) $(reset_partition) --netlist $(RESET_CASES)/netlist_cut.v \
	  --work $(RESET_CASES)/cut > $(RESET_CASES)/cut.txt 2>&1 || status=$$?; \
	  grep "^reset_state_check" $(RESET_CASES)/cut.txt; \
	  test $$status -eq 1 && grep -q "fill_credit is unknown" $(RESET_CASES)/cut.txt
	@echo "reset_state_check refused the netlist with a reset removed"

# FLAT TIMING
# One session for each mode and corner: setup and hold at SS, hold at FF.
STA = sta -no_init -no_splash -threads $(CHECK_THREADS) -exit
TIMING_SESSIONS = func:SS func:FF shift:SS shift:FF
timing_liberty = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,RVT LVT SLVT,$(firstword \
  $(wildcard $(KIT_LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*)))) \
  $(KIT_LIBERTY_DIR)/fakeram7_128x64.lib $(KIT_LIBERTY_DIR)/fakeregfile_64x64.lib
# Shift mode holds scan_en at 1, so it reads the flop libraries without the
# clock gates' arc condition, as sign-off does.
shift_timing_liberty = $(filter-out $(call kit_seq_liberty,$(1)),$(call timing_liberty,$(1))) $(call open_gate_seq_liberty,$(1))
timing_placed = $(if $(filter placed,$(CHECK_STAGE)),1,0)
TYPICAL_ONLY_MACROS = fakeram7_128x64 fakeregfile_64x64

flat-timing: $(call open_gate_seq_liberty,SS) $(call open_gate_seq_liberty,FF)
	@mkdir -p $(CHECKS)/flat_timing
	@failed=0; for session in $(TIMING_SESSIONS); do mode=$${session%:*}; corner=$${session#*:}; \
	  case $$session in \
	    func:SS) liberty='$(call timing_liberty,SS)';; func:FF) liberty='$(call timing_liberty,FF)';; \
	    shift:SS) liberty='$(call shift_timing_liberty,SS)';; shift:FF) liberty='$(call shift_timing_liberty,FF)';; \
	  esac; \
	  TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_TOP=texture_filter TIMING_LIBERTY="$$liberty" \
	  TIMING_NETLISTS='$(call check_netlist,$(TOP_NAME)) $(call check_netlist,$(PARTITION_NAME))' \
	  TIMING_SDC=$(if $(filter final,$(CHECK_STAGE)),$(HANDOFF_SDC)/texture_filter.$$mode.$$(echo $$corner | tr A-Z a-z).sdc,$$(if [ $$mode = func ]; then echo $(TOP_SDC); else echo constraints/texture_filter.shift.sdc; fi)) \
	  TIMING_PLACED=$(timing_placed) \
	  TIMING_TYPICAL_ONLY='$(TYPICAL_ONLY_MACROS)' \
	  TIMING_SPEF=$(call check_spef,$(TOP_NAME),$$corner) \
	  TIMING_SPEF_INSTANCES="$(foreach copy,$(PARTITION_COPIES),u_partition$(copy) $(call check_spef,$(PARTITION_NAME),$$corner))" \
	  TIMING_REPORT=$(CHECKS)/flat_timing/$$mode.$$corner.rpt \
	  $(STA) scripts/flat_timing.tcl > $(CHECKS)/flat_timing/$$mode.$$corner.log 2>&1 || failed=$$((failed + 1)); \
	  grep "^flat_timing" $(CHECKS)/flat_timing/$$mode.$$corner.log \
	    || { tail -5 $(CHECKS)/flat_timing/$$mode.$$corner.log; echo "flat_timing $$mode $$corner: FAIL: the session stopped"; }; \
	done; \
	if [ $$failed -ne 0 ]; then echo "flat_timing: FAIL in $$failed of 4 sessions"; exit 1; fi
	@echo "flat_timing: PASS"

# On the final layouts flat timing must refuse the top's hand-off constraints
# with the fill data arriving 60 ps before the reference register's clock,
# which the fill input registers cannot hold.
.PHONY: flat-timing-reference-case
flat-timing-reference-case: $(call open_gate_seq_liberty,FF)
	@mkdir -p $(CHECKS)/flat_timing_cases
	sed -f tests/cases/flat_timing_early_fill.sed $(HANDOFF_SDC)/texture_filter.func.ff.sdc > $(CHECKS)/flat_timing_cases/early_fill.sdc
	@! cmp -s $(HANDOFF_SDC)/texture_filter.func.ff.sdc $(CHECKS)/flat_timing_cases/early_fill.sdc || { echo "flat_timing: the case changed nothing"; exit 1; }
	status=0; TIMING_MODE=func TIMING_CORNER=FF TIMING_TOP=texture_filter TIMING_LIBERTY='$(call timing_liberty,FF)' \
	  TIMING_NETLISTS='$(call check_netlist,$(TOP_NAME)) $(call check_netlist,$(PARTITION_NAME))' \
	  TIMING_SDC=$(CHECKS)/flat_timing_cases/early_fill.sdc TIMING_PLACED=0 TIMING_TYPICAL_ONLY='$(TYPICAL_ONLY_MACROS)' \
	  TIMING_SPEF=$(call check_spef,$(TOP_NAME),FF) \
	  TIMING_SPEF_INSTANCES="$(foreach copy,$(PARTITION_COPIES),u_partition$(copy) $(call check_spef,$(PARTITION_NAME),FF))" \
	  TIMING_REPORT=$(CHECKS)/flat_timing_cases/early_fill.rpt \
	  $(STA) scripts/flat_timing.tcl > $(CHECKS)/flat_timing_cases/early_fill.log 2>&1 || status=$$?; \
	  grep "^flat_timing" $(CHECKS)/flat_timing_cases/early_fill.log; \
	  test $$status -eq 1 && grep -q "hold WNS -" $(CHECKS)/flat_timing_cases/early_fill.log
	@echo "flat_timing refused fill data 60 ps early against the top's reference register"

# A 300 ps core clock on the partition's netlist must show negative setup
# slack, parasitics of another layout must be refused, and so must shift mode
# on the kit's flop libraries as installed, whose clock gates then pass no
# clock.
flat-timing-cases:
	@mkdir -p $(CHECKS)/flat_timing_cases
	status=0; TIMING_MODE=func TIMING_CORNER=SS TIMING_TOP=filter_partition TIMING_LIBERTY='$(call timing_liberty,SS)' \
	  TIMING_NETLISTS=$(call check_netlist,$(PARTITION_NAME)) TIMING_SDC=tests/cases/flat_timing_fast_clock.sdc \
	  TIMING_TYPICAL_ONLY=fakeram7_128x64 \
	  TIMING_PLACED=1 TIMING_REPORT=$(CHECKS)/flat_timing_cases/fast_clock.rpt \
	  $(STA) scripts/flat_timing.tcl > $(CHECKS)/flat_timing_cases/fast_clock.log 2>&1 || status=$$?; \
	  grep "^flat_timing" $(CHECKS)/flat_timing_cases/fast_clock.log; \
	  test $$status -eq 1 && grep -q "setup WNS -" $(CHECKS)/flat_timing_cases/fast_clock.log
	@echo "flat_timing refused the 300 ps clock"
	status=0; TIMING_MODE=func TIMING_CORNER=SS TIMING_TOP=filter_partition TIMING_LIBERTY='$(call timing_liberty,SS)' \
	  TIMING_NETLISTS=$(call check_netlist,$(PARTITION_NAME)) TIMING_SDC=constraints/filter_partition.func.sdc \
	  TIMING_TYPICAL_ONLY=fakeram7_128x64 TIMING_PLACED=0 \
	  TIMING_SPEF=tests/cases/flat_timing_foreign.spef TIMING_SPEF_INSTANCES= \
	  TIMING_REPORT=$(CHECKS)/flat_timing_cases/foreign_spef.rpt \
	  $(STA) scripts/flat_timing.tcl > $(CHECKS)/flat_timing_cases/foreign_spef.log 2>&1 || status=$$?; \
	  grep "^flat_timing" $(CHECKS)/flat_timing_cases/foreign_spef.log; \
	  test $$status -eq 1 && grep -q "do not belong to these netlists" $(CHECKS)/flat_timing_cases/foreign_spef.log
	@echo "flat_timing refused parasitics of another layout"
	status=0; TIMING_MODE=shift TIMING_CORNER=SS TIMING_TOP=filter_partition TIMING_LIBERTY='$(call timing_liberty,SS)' \
	  TIMING_NETLISTS=$(call check_netlist,$(PARTITION_NAME)) TIMING_SDC=$(PARTITION_SHIFT_SDC) \
	  TIMING_TYPICAL_ONLY=fakeram7_128x64 TIMING_PLACED=1 TIMING_REPORT=$(CHECKS)/flat_timing_cases/gated_shift.rpt \
	  $(STA) scripts/flat_timing.tcl > $(CHECKS)/flat_timing_cases/gated_shift.log 2>&1 || status=$$?; \
	  grep "^flat_timing" $(CHECKS)/flat_timing_cases/gated_shift.log; \
	  test $$status -eq 1 && grep -q "endpoints have no timed path" $(CHECKS)/flat_timing_cases/gated_shift.log
	@echo "flat_timing refused shift mode on flop libraries whose clock gates pass no clock"

# CLOCK REPORT
# Utilization, skew and insertion delay of each level at SS and FF, in the
# router's Tcl. The top sees each partition as a macro with its timing view.
clock-report clock-report-partition clock-report-top clock-report-cases: PNR_THREADS = $(CHECK_THREADS)
CLOCK_CORNERS = SS FF
CELL_LEFS = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PARTITION_VIEW_LEF = $(PARTITION)/views/filter_partition.lef
PARTITION_VIEW_LIB = $(PARTITION)/views/filter_partition_CORNER.lib

# Arguments: level, layout, macro LEFs, macro Liberty of the corner (with
# CORNER in its name), SDC.
define clock_report
@mkdir -p $(CHECKS)/clock_report
@failed=0; for corner in $(CLOCK_CORNERS); do \
  if [ $$corner = SS ]; then liberty='$(call timing_liberty,SS)'; else liberty='$(call timing_liberty,FF)'; fi; \
  PLATFORM_DIR=$(PLATFORM) CLOCK_LEVEL=$(1) CLOCK_CORNER=$$corner CLOCK_DEF=$(2) CLOCK_SDC=$(5) \
  CLOCK_LEFS='$(CELL_LEFS) $(3)' CLOCK_LIBERTY="$$liberty $(subst CORNER,$$(echo $$corner | tr A-Z a-z),$(4))" \
  CLOCK_SPEF=$(if $(filter placed,$(CHECK_STAGE)),,$(call check_spef,$(1),$$corner)) \
  CLOCK_REPORT=$(CHECKS)/clock_report/$(1).$$corner.rpt \
  $(PNR) scripts/clock_report.tcl > $(CHECKS)/clock_report/$(1).$$corner.log 2>&1 || failed=$$((failed + 1)); \
  grep "^clock_report" $(CHECKS)/clock_report/$(1).$$corner.log \
    || { tail -5 $(CHECKS)/clock_report/$(1).$$corner.log; echo "clock_report $(1) $$corner: FAIL: the session stopped"; }; \
done; \
if [ $$failed -ne 0 ]; then echo "clock_report $(1): FAIL at $$failed corners"; exit 1; fi
endef

clock-report: clock-report-partition clock-report-top

# The partition is timed from its clock pin, which the top's tree drives, so
# its report reads the constraints without their driving cell. With the
# driving cell the partition's mean insertion came out 22.6 ps later at SS
# and 8.6 ps at FF, which the boundary report took for the partition's
# registers in the top.
PARTITION_PIN_SDC = $(CHECKS)/clock_report/$(PARTITION_NAME).pin.sdc

clock-report-partition:
	@mkdir -p $(CHECKS)/clock_report
	sed '/^set_driving_cell/d' $(PARTITION_SDC) > $(PARTITION_PIN_SDC)
	@! grep -q "set_driving_cell" $(PARTITION_PIN_SDC) || { echo "clock_report: FAIL: a driving cell stays in $(PARTITION_PIN_SDC)"; exit 1; }
	$(call clock_report,$(PARTITION_NAME),$(call check_layout,$(PARTITION_NAME)),$(PARTITION_MACRO_LEF),,$(PARTITION_PIN_SDC))

clock-report-top:
	$(call clock_report,$(TOP_NAME),$(call check_layout,$(TOP_NAME)),$(TOP_MACRO_LEF) $(PARTITION_VIEW_LEF),$(PARTITION_VIEW_LIB),$(TOP_SDC))

# Three registers of which one hangs on the clock port, in a core filled to
# 84%, must fail on both counts. A copy of the partition's layout with one
# clock buffer more, whose output drives nothing, must fail on that buffer
# alone.
clock-report-cases:
	@mkdir -p $(CHECKS)/clock_report_cases
	status=0; PLATFORM_DIR=$(PLATFORM) CLOCK_LEVEL=filter_partition CLOCK_CORNER=SS \
	  CLOCK_DEF=tests/cases/clock_partial_tree.def CLOCK_SDC=tests/cases/clock_partial_tree.sdc \
	  CLOCK_LEFS='$(CELL_LEFS)' CLOCK_LIBERTY='$(call timing_liberty,SS)' \
	  CLOCK_REPORT=$(CHECKS)/clock_report_cases/partial_tree.rpt \
	  $(PNR) scripts/clock_report.tcl > $(CHECKS)/clock_report_cases/partial_tree.log 2>&1 || status=$$?; \
	  grep "^clock_report" $(CHECKS)/clock_report_cases/partial_tree.log; \
	  test $$status -eq 1 && grep -q "1 of 3 registers of clk hang on no tree" $(CHECKS)/clock_report_cases/partial_tree.log \
	    && grep -q "utilization 83.8 % is over 52.0 %" $(CHECKS)/clock_report_cases/partial_tree.log
	@echo "clock_report refused the partial tree"
	CASE_LEFS='$(CELL_LEFS) $(PARTITION_MACRO_LEF)' CASE_DEF=$(call check_layout,$(PARTITION_NAME)) \
	  CASE_OUT=$(CHECKS)/clock_report_cases/unloaded_buffer.def \
	  $(PNR) tests/cases/clock_unloaded_buffer.tcl > $(CHECKS)/clock_report_cases/unloaded_buffer_copy.log 2>&1 \
	  || { tail -5 $(CHECKS)/clock_report_cases/unloaded_buffer_copy.log; exit 1; }
	@grep "^clock case" $(CHECKS)/clock_report_cases/unloaded_buffer_copy.log
	status=0; PLATFORM_DIR=$(PLATFORM) CLOCK_LEVEL=$(PARTITION_NAME) CLOCK_CORNER=SS \
	  CLOCK_DEF=$(CHECKS)/clock_report_cases/unloaded_buffer.def CLOCK_SDC=$(PARTITION_SDC) \
	  CLOCK_LEFS='$(CELL_LEFS) $(PARTITION_MACRO_LEF)' CLOCK_LIBERTY='$(call timing_liberty,SS)' \
	  CLOCK_REPORT=$(CHECKS)/clock_report_cases/unloaded_buffer.rpt \
	  $(PNR) scripts/clock_report.tcl > $(CHECKS)/clock_report_cases/unloaded_buffer.log 2>&1 || status=$$?; \
	  grep "^clock_report" $(CHECKS)/clock_report_cases/unloaded_buffer.log; \
	  test $$status -eq 1 && grep -q "core_clk: 1 of [0-9]* buffers and inverters drive no load, first clock_case_buffer (BUFx4_ASAP7_75t_L)" \
	    $(CHECKS)/clock_report_cases/unloaded_buffer.log
	@echo "clock_report refused the clock buffer without a load"

# RESERVED M7 TRACKS
# Every third M7 track of the top, counted from the first one of the DEF's
# grid, is kept free for chip routes.
M7_PHASE = 0
m7_tracks = $(PYTHON) scripts/m7_track_check.py --tech-lef $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef --phase $(M7_PHASE)

# The hand-off abstract is read too, since its obstructions are what the
# chip's router sees over the block.
check-m7-tracks: views-top
	$(m7_tracks) --def $(call check_layout,$(TOP_NAME)) --abstract $(TOP_VIEWS)/texture_filter.lef

check-m7-tracks-cases:
	@mkdir -p $(CHECKS)
	$(m7_tracks) --def tests/cases/m7_tracks_pass.def
	status=0; $(m7_tracks) --def tests/cases/m7_tracks_fail.def > $(CHECKS)/m7_tracks_fail.txt 2>&1 || status=$$?; \
	  cat $(CHECKS)/m7_tracks_fail.txt; \
	  test $$status -eq 1 && grep -q "net data_d has M7 metal" $(CHECKS)/m7_tracks_fail.txt \
	    && grep -q "net data_e has M7 metal" $(CHECKS)/m7_tracks_fail.txt
	status=0; $(m7_tracks) --def tests/cases/m7_tracks_pass.def --abstract tests/cases/m7_tracks_abstract_fail.lef \
	  > $(CHECKS)/m7_tracks_abstract_fail.txt 2>&1 || status=$$?; \
	  tail -2 $(CHECKS)/m7_tracks_abstract_fail.txt; \
	  test $$status -eq 1 && grep -q "abstract obstruction has M7 metal" $(CHECKS)/m7_tracks_abstract_fail.txt
	@echo "m7_track_check passed the clean case and refused the other two"

# STRAP ALIGNMENT
# Every M6 supply pin strap of each partition copy runs under an M8 strap of
# its net at the top, as the top's grid settings intend.
strap_alignment = $(PYTHON) scripts/strap_alignment_check.py --pin-layer M6 --strap-layer M8

check-strap-alignment:
	$(strap_alignment) --def $(call check_layout,$(TOP_NAME)) --lef $(PARTITION_VIEW_LEF) --macro filter_partition

check-strap-alignment-cases:
	@mkdir -p $(CHECKS)
	status=0; $(strap_alignment) --def tests/cases/strap_alignment_fail.def --lef tests/cases/strap_alignment_block.lef \
	  --macro strap_case_block > $(CHECKS)/strap_alignment_fail.txt 2>&1 || status=$$?; \
	  cat $(CHECKS)/strap_alignment_fail.txt; \
	  test $$status -eq 1 && grep -q "u_block VSS pin strap" $(CHECKS)/strap_alignment_fail.txt \
	    && ! grep -q "u_block VDD pin strap" $(CHECKS)/strap_alignment_fail.txt
	@echo "strap_alignment_check refused the VSS strap that no M8 strap covers"


# CELL BUDGET
# The placed cells of each level by what put them there, and the hold
# buffers by the start and end of their chains.
cell_budget = $(PYTHON) scripts/cell_budget.py --macro fakeram7_128x64 --macro fakeregfile_64x64 --macro filter_partition \
  --lef $(PARTITION_MACRO_LEF) --lef $(TOP_MACRO_LEF) --lef $(PARTITION_VIEW_LEF)

cell-budget:
	@mkdir -p $(CHECKS)/cell_budget
	$(cell_budget) $(call check_netlist,$(PARTITION_NAME)) --top filter_partition --synth $(PARTITION_NETLIST) \
	  | tee $(CHECKS)/cell_budget/filter_partition.txt
	$(cell_budget) $(call check_netlist,$(TOP_NAME)) --top texture_filter --synth $(TOP_NETLIST) \
	  | tee $(CHECKS)/cell_budget/texture_filter.txt

# A netlist with a cell that no stage names and synthesis does not hold
# must stop the count.
cell-budget-cases:
	@mkdir -p $(CHECKS)
	status=0; $(PYTHON) scripts/cell_budget.py tests/cases/cell_budget_unknown.v --top cell_budget_case \
	  --synth tests/cases/cell_budget_synth.v > $(CHECKS)/cell_budget_unknown.txt 2>&1 \
	  || status=$$?; cat $(CHECKS)/cell_budget_unknown.txt; \
	  test $$status -eq 1 && grep -q "1 cells of no known role, first \['patch7 (BUFx2_ASAP7_75t_R)'\]" $(CHECKS)/cell_budget_unknown.txt
	@echo "cell_budget refused the cell of no known role"

# BOUNDARY
# At FF, the time at which the top's registers that drive each partition pin
# group switch and the pins follow, and the capture clock of the top's
# registers behind each output group, all from the mean clock arrival at the
# partition's registers. The partition's minimum input delays are derived
# from it, and the check fails when a group's pins switch less than the
# margin after the minimum that the partition's constraints give them. It
# reads the partition's clock report of the same layouts.
BOUNDARY_MARGIN_PS = 10
boundary_report = PLATFORM_DIR=$(PLATFORM) BOUNDARY_CORNER=FF BOUNDARY_LEFS='$(CELL_LEFS) $(TOP_MACRO_LEF) $(PARTITION_VIEW_LEF)' \
  BOUNDARY_PARTITION_SDC=$(PARTITION_SDC) BOUNDARY_MARGIN_PS=$(BOUNDARY_MARGIN_PS) BOUNDARY_OUTPUT_MINIMUMS=1 \
  BOUNDARY_LIBERTY='$(call timing_liberty,FF) $(PARTITION)/views/filter_partition_ff.lib' \
  BOUNDARY_DEF=$(call check_layout,$(TOP_NAME)) BOUNDARY_SDC=$(TOP_SDC)

# At SS, the latest arrival at each input pin group and the output delay
# that the top's required times ask of each output group, against the
# partition's maximum delays with the same margin. It needs a partition SDC
# that gives each group's maximum on a line that names its ports.
boundary_report_ss = PLATFORM_DIR=$(PLATFORM) BOUNDARY_CORNER=SS BOUNDARY_LEFS='$(CELL_LEFS) $(TOP_MACRO_LEF) $(PARTITION_VIEW_LEF)' \
  BOUNDARY_PARTITION_SDC=$(PARTITION_SDC) BOUNDARY_MARGIN_PS=$(BOUNDARY_MARGIN_PS) \
  BOUNDARY_LIBERTY='$(call timing_liberty,SS) $(PARTITION)/views/filter_partition_ss.lib' \
  BOUNDARY_DEF=$(call check_layout,$(TOP_NAME)) BOUNDARY_SDC=$(TOP_SDC) BOUNDARY_SPEF=$(call check_spef,$(TOP_NAME),SS) \
  BOUNDARY_PARTITION_CLOCKS=$(CHECKS)/clock_report/$(PARTITION_NAME).SS.rpt

boundary-report: PNR_THREADS = $(CHECK_THREADS)
boundary-report: clock-report-partition
	@mkdir -p $(CHECKS)/boundary
	$(boundary_report) BOUNDARY_SPEF=$(call check_spef,$(TOP_NAME),FF) \
	  BOUNDARY_PARTITION_CLOCKS=$(CHECKS)/clock_report/$(PARTITION_NAME).FF.rpt BOUNDARY_REPORT=$(CHECKS)/boundary/FF.rpt \
	  $(PNR) scripts/boundary_report.tcl > $(CHECKS)/boundary/FF.log 2>&1 || { tail -5 $(CHECKS)/boundary/FF.log; exit 1; }
	grep "^boundary_report" $(CHECKS)/boundary/FF.log

# A result minimum output delay of 40 ps, which lets the pins change 32 ps
# before the mean, must fail against the top's hold checks on the same
# layouts. A minimum of 5 ps did not fail once the top's flow was repaired
# on the budget views, which hold its staging registers clear of the pins.
.PHONY: boundary-report-output-case
boundary-report-output-case: PNR_THREADS = $(CHECK_THREADS)
boundary-report-output-case: clock-report-partition
	@mkdir -p $(CHECKS)/boundary_cases
	status=0; $(boundary_report) BOUNDARY_PARTITION_SDC=tests/cases/boundary_high_output_minimum.sdc \
	  BOUNDARY_SPEF=$(call check_spef,$(TOP_NAME),FF) \
	  BOUNDARY_PARTITION_CLOCKS=$(CHECKS)/clock_report/$(PARTITION_NAME).FF.rpt BOUNDARY_REPORT=$(CHECKS)/boundary_cases/output.rpt \
	  $(PNR) scripts/boundary_report.tcl > $(CHECKS)/boundary_cases/output.log 2>&1 || status=$$?; \
	  grep "^boundary_report" $(CHECKS)/boundary_cases/output.log; \
	  test $$status -eq 1 && grep -q "FAIL: result pins must hold until .* and their minimum output delay of 40 ps holds them -32.0 ps" $(CHECKS)/boundary_cases/output.log
	@echo "boundary_report refused a result minimum output delay of 40 ps"

.PHONY: boundary-report-maximums boundary-report-maximums-case
boundary-report-maximums: PNR_THREADS = $(CHECK_THREADS)
boundary-report-maximums: clock-report-partition
	@mkdir -p $(CHECKS)/boundary
	$(boundary_report_ss) BOUNDARY_REPORT=$(CHECKS)/boundary/SS.rpt \
	  $(PNR) scripts/boundary_report.tcl > $(CHECKS)/boundary/SS.log 2>&1 || { tail -5 $(CHECKS)/boundary/SS.log; exit 1; }
	grep "^boundary_report" $(CHECKS)/boundary/SS.log

# Fill pins given a maximum input delay of 300 ps must fail on the same
# layouts.
boundary-report-maximums-case: PNR_THREADS = $(CHECK_THREADS)
boundary-report-maximums-case: clock-report-partition
	@mkdir -p $(CHECKS)/boundary_cases
	status=0; $(boundary_report_ss) BOUNDARY_PARTITION_SDC=tests/cases/boundary_low_maximums.sdc \
	  BOUNDARY_REPORT=$(CHECKS)/boundary_cases/maximums.rpt \
	  $(PNR) scripts/boundary_report.tcl > $(CHECKS)/boundary_cases/maximums.log 2>&1 || status=$$?; \
	  grep "^boundary_report" $(CHECKS)/boundary_cases/maximums.log; \
	  test $$status -eq 1 && grep -q "FAIL: fill pins arrive .* more than their maximum input delay of 300 ps" $(CHECKS)/boundary_cases/maximums.log
	@echo "boundary_report refused fill maximums of 300 ps"

# A partition clock report without its mean insertion delay must stop it.
boundary-report-cases: PNR_THREADS = $(CHECK_THREADS)
boundary-report-cases:
	@mkdir -p $(CHECKS)/boundary_cases
	status=0; $(boundary_report) BOUNDARY_SPEF=$(call check_spef,$(TOP_NAME),FF) \
	  BOUNDARY_PARTITION_CLOCKS=tests/cases/boundary_no_mean.rpt BOUNDARY_REPORT=$(CHECKS)/boundary_cases/FF.rpt \
	  $(PNR) scripts/boundary_report.tcl > $(CHECKS)/boundary_cases/FF.log 2>&1 || status=$$?; \
	  grep "^boundary_report" $(CHECKS)/boundary_cases/FF.log; \
	  test $$status -eq 1 && grep -q "no mean insertion delay of core_clk" $(CHECKS)/boundary_cases/FF.log
	@echo "boundary_report refused the clock report without a mean"

# Fill pins given a minimum input delay of 80 ps must fail on the same
# layouts. The case's constraints give the outputs one line, so their hold is
# left out here. This case needs the routed top, so it runs with the checks
# rather than with the other cases.
boundary-report-margin-case: PNR_THREADS = $(CHECK_THREADS)
boundary-report-margin-case: clock-report-partition
	@mkdir -p $(CHECKS)/boundary_cases
	status=0; $(boundary_report) BOUNDARY_OUTPUT_MINIMUMS=0 BOUNDARY_PARTITION_SDC=tests/cases/boundary_high_minimums.sdc \
	  BOUNDARY_SPEF=$(call check_spef,$(TOP_NAME),FF) \
	  BOUNDARY_PARTITION_CLOCKS=$(CHECKS)/clock_report/$(PARTITION_NAME).FF.rpt BOUNDARY_REPORT=$(CHECKS)/boundary_cases/margin.rpt \
	  $(PNR) scripts/boundary_report.tcl > $(CHECKS)/boundary_cases/margin.log 2>&1 || status=$$?; \
	  grep "^boundary_report" $(CHECKS)/boundary_cases/margin.log; \
	  test $$status -eq 1 && grep -q "FAIL: fill pins switch .* less than their minimum input delay of 80 ps" $(CHECKS)/boundary_cases/margin.log
	@echo "boundary_report refused fill minimums of 80 ps"

# VIEW CHECK
# A few ports of each interface timed on the top's Liberty view and on the
# flat layout, at SS and FF, from the clock at its port. The check fails
# where a view shows more than VIEW_MARGIN ps of slack that the flat layout
# does not have; differences the other way are printed only.
VIEW_CHECK = $(CHECKS)/view_check
VIEW_MARGIN = 5

# $(1) corner in capitals, $(2) the view, $(3) output folder
define view_compare
mkdir -p $(3); \
if [ $(1) = SS ]; then liberty='$(call timing_liberty,SS)'; else liberty='$(call timing_liberty,FF)'; fi; \
VIEW_SOURCE=view VIEW_PERIOD_PS=$(CORE_PERIOD_PS) VIEW_CORNER=$(1) VIEW_REPORT=$(3)/view.$(1).rpt \
  VIEW_LIBERTY="$$liberty $(2)" $(STA) scripts/view_check.tcl > $(3)/view.$(1).log 2>&1 \
  || { tail -3 $(3)/view.$(1).log; exit 1; }; \
VIEW_SOURCE=flat VIEW_PERIOD_PS=$(CORE_PERIOD_PS) VIEW_CORNER=$(1) VIEW_REPORT=$(3)/flat.$(1).rpt VIEW_LIBERTY="$$liberty" \
  VIEW_NETLISTS='$(call check_netlist,$(TOP_NAME)) $(call check_netlist,$(PARTITION_NAME))' \
  VIEW_SPEF=$(call check_spef,$(TOP_NAME),$(1)) \
  VIEW_SPEF_INSTANCES="$(foreach copy,$(PARTITION_COPIES),u_partition$(copy) $(call check_spef,$(PARTITION_NAME),$(1)))" \
  $(STA) scripts/view_check.tcl > $(3)/flat.$(1).log 2>&1 || { tail -3 $(3)/flat.$(1).log; exit 1; }; \
paste $(3)/view.$(1).rpt $(3)/flat.$(1).rpt | awk -v corner=$(1) -v margin=$(VIEW_MARGIN) \
  'NF != 8 || $$1 != $$5 || $$2 != $$6 || $$3 != $$7 { print "view_check: FAIL: the reports do not pair at line " NR; bad = 1; next } \
   { d = $$4 - $$8; n++; over = d > margin; bad = bad || over; \
     printf "view_check %s: %-8s %-16s %-5s view %8.1f flat %8.1f difference %6.1f%s\n", \
     corner, $$1, $$2, $$3, $$4, $$8, d, over ? " FAIL: view optimistic by more than " margin " ps" : "" } \
   END { if (n == 0) { print "view_check: FAIL: no slacks compared"; bad = 1 } exit bad }' > $(3)/$(1).txt; \
status=$$?; cat $(3)/$(1).txt; exit $$status
endef

.PHONY: view-check view-check-flow-view-case
view-check: PNR_THREADS = $(CHECK_THREADS)
view-check: views-top
	@test "$(CHECK_STAGE)" = final || { echo "view_check: FAIL: the view check compares final layouts (CHECK_STAGE=final)"; exit 1; }
	@for corner in SS FF; do \
	  ( $(call view_compare,$$corner,$(TOP_VIEWS)/texture_filter_$$(echo $$corner | tr A-Z a-z).lib,$(VIEW_CHECK)) ) || exit 1; \
	done

# Bad input: a view of the top timed on the flow's own extraction, which was
# up to 17.5 ps optimistic at SS on req_valid (22.8 ps at FF) in release 1.1
# and 12.5 ps on ring_out_data[7] in the grade of release 1.3, must fail the
# check on some port.
VIEW_CASE = $(CHECKS)/view_cases
view-check-flow-view-case: PNR_THREADS = $(CHECK_THREADS)
view-check-flow-view-case: $(TOP)/final.odb
	@test "$(CHECK_STAGE)" = final || { echo "view_check: FAIL: the view check compares final layouts (CHECK_STAGE=final)"; exit 1; }
	@mkdir -p $(VIEW_CASE)
	PLATFORM_DIR=$(LAYOUT_PLATFORM) RESULTS_DIR=$(TOP) VIEW_CORNER=ss VIEW_DIR=$(VIEW_CASE) VIEW_SPEF= \
	FLOW_SETTINGS=$(call layout_settings,$(TOP_NAME)) SDC_FILE=$(TOP_SDC) \
	DONT_USE_FILE=$(DONT_USE_FILE) PARTITION_DIR=$(PARTITION) \
	$(PNR) flow/views.tcl > $(VIEW_CASE)/views_ss.log 2>&1 || { tail -20 $(VIEW_CASE)/views_ss.log; exit 1; }
	@status=0; ( $(call view_compare,SS,$(VIEW_CASE)/texture_filter_ss.lib,$(VIEW_CASE)) ) > $(VIEW_CASE)/check.log 2>&1 || status=$$?; \
	  test $$status -eq 1 && grep -q " FAIL: view optimistic" $(VIEW_CASE)/check.log \
	  || { echo "view_check did not refuse the view on the flow's extraction (status $$status)"; tail -5 $(VIEW_CASE)/check.log; exit 1; }
	@echo "view_check refused the view timed on the flow's own extraction"

# CLOCK GATE CHECK
# The testbench built with tb/clock_gate_probes.sv, which binds a probe into
# every clock gate and rule checkers into the modules that own them. The
# sign-off bench may not reach inside the design, so it builds without that
# file and checks no gate. Every run of the bench's list must pass here with
# every gate checked against its rule (specification, Clock gate enables).
CLOCK_GATE_CHECK = $(CHECKS)/clock_gates
CLOCK_GATE_JSON = designs/$(TOP_NAME).json
clock_gate_json = $(shell $(PYTHON) -c "import json; d = json.load(open('$(CLOCK_GATE_JSON)')); print(' '.join($(1)))")
CLOCK_GATE_PERIOD = $(call clock_gate_json,[str(d['clocks'][0]['period_ns'])])
clock_gate_sources = $(addprefix $(1)/,$(call clock_gate_json,d['files'])) tests/cells/ICGx2_ASAP7_75t_R.v \
  tb/models/fakeram7_128x64.sv tb/models/fakeregfile_64x64.sv $(call clock_gate_json,d['bench']['files']) tb/clock_gate_probes.sv

# $(1) build folder, $(2) plusargs of one run, $(3) log. A run that does not
# end within CLOCK_GATE_TIMEOUT seconds, or ends with an error, fails.
CLOCK_GATE_TIMEOUT = 300
define clock_gate_run
timeout $(CLOCK_GATE_TIMEOUT) $(1)/bench $(2) +period_ns=$(CLOCK_GATE_PERIOD) > $(3) 2>&1
endef

.PHONY: clock-gate-check clock-gate-check-cases
clock-gate-check:
	@rm -rf $(CLOCK_GATE_CHECK) && mkdir -p $(CLOCK_GATE_CHECK)
	$(call sim_build_bench,$(CLOCK_GATE_CHECK)/obj,$(call clock_gate_sources,.))
	@$(PYTHON) -c "import json; [print(p) for p in json.load(open('$(CLOCK_GATE_JSON)'))['bench']['plusargs']]" > $(CLOCK_GATE_CHECK)/runs.txt
	@test -s $(CLOCK_GATE_CHECK)/runs.txt || { echo "clock_gate_check: FAIL: no runs listed"; exit 1; }
	@status=0; n=0; while read -r args; do n=$$((n + 1)); log=$(CLOCK_GATE_CHECK)/run$$n.log; \
	  $(call clock_gate_run,$(CLOCK_GATE_CHECK)/obj,$$args,$$log); code=$$?; \
	  if [ $$code -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log \
	     && grep -q "^clock gates: [0-9]* probed, [0-9]* checked against their rule" $$log; then \
	    echo "clock_gate_check: pass $$args: $$(grep '^clock gates:' $$log)"; \
	  else echo "clock_gate_check: FAIL $$args (exit $$code): $$(grep -m1 'BENCH FAIL\|clock gates:' $$log || tail -1 $$log)"; status=1; fi; \
	done < $(CLOCK_GATE_CHECK)/runs.txt; exit $$status

# Bad inputs: a copy of the RTL with one patch from tests/cases, which no port
# shows, must fail the first run of the list on the rule that its Expect line
# names.
CLOCK_GATE_CASES = clock_gate_blue_stage11_open clock_gate_stage11_open snapshot_ack_falls_back
clock-gate-check-cases:
	@rm -rf $(CHECKS)/clock_gate_cases
	@for case in $(CLOCK_GATE_CASES); do \
	  work=$(CHECKS)/clock_gate_cases/$$case; mkdir -p $$work && cp -r rtl $$work/ \
	    && patch -s -p1 -d $$work < tests/cases/$$case.patch || { echo "clock_gate_check: $$case does not apply"; exit 1; }; \
	done
	@for case in $(CLOCK_GATE_CASES); do \
	  work=$(CHECKS)/clock_gate_cases/$$case; \
	  expect=$$(sed -n 's/^Expect: //p' tests/cases/$$case.patch); \
	  test -n "$$expect" || { echo "clock_gate_check: $$case has no Expect line"; exit 1; }; \
	  $(call sim_build_bench,$$work/obj,$(call clock_gate_sources,$$work)); \
	  args=$$($(PYTHON) -c "import json; print(json.load(open('$(CLOCK_GATE_JSON)'))['bench']['plusargs'][0])"); \
	  $(call clock_gate_run,$$work/obj,$$args,$$work/run.log); \
	  line=$$(grep -m1 "BENCH FAIL clock gate" $$work/run.log); \
	  if printf '%s\n' "$$line" | grep -qF "$$expect" && printf '%s\n' "$$line" | grep -q "where its rule gives"; then \
	    echo "clock_gate_check refused $$case: $$line"; \
	  else echo "clock_gate_check did not refuse $$case on its rule: $${line:-no clock gate failure}"; tail -3 $$work/run.log; exit 1; fi; \
	done

# SPARE CELLS
# The islands that placement adds after global placement, held to the
# spare plan: the mix of every island, every island cell placed near its
# centroid and out of the keep-outs (the top's channel mouths), every input
# on a tie cell, every output without load, the flops on the core clock, and
# a spare of each kind within the distance of every logic cell.
# The figures are the specification's spare plan (Spare cells). The top's
# keep-out is the vertical channel with 10 um either side, over the whole
# height, and its logic cells in the channels are measured but not held to
# the distance.
SPARE_MIX = inv=4,buf=2,nand2=3,nor2=2,aoi21=1,oai21=1,aoi22=1,oai22=1,ao22=2,xor2=1,flop=2,tiehi=1,tielo=1
SPARE_ISLANDS_PARTITION = 20
SPARE_ISLANDS_TOP = 16
SPARE_DISTANCE_UM_PARTITION = 32
SPARE_DISTANCE_UM_TOP = 60
SPARE_ISLAND_RADIUS_UM = 4
SPARE_KEEP_OUTS_TOP = 140.336,0,170.704,291.6
SPARE_CHANNELS_TOP = 150.336,41.04,160.704,257.04 1.728,149.04,309.312,159.84
spare_check = $(PYTHON) -B scripts/spare_check.py $(foreach lef,$(CELL_LEFS),--lef $(lef)) --mix $(SPARE_MIX) \
  --island-radius $(SPARE_ISLAND_RADIUS_UM)

define require_spare_plan
@test -n '$(SPARE_MIX)' -a -n '$(SPARE_ISLANDS_PARTITION)' -a -n '$(SPARE_ISLANDS_TOP)' -a -n '$(SPARE_DISTANCE_UM_PARTITION)' \
  -a -n '$(SPARE_ISLAND_RADIUS_UM)' -a -n '$(SPARE_KEEP_OUTS_TOP)' \
  || { echo "spare_check: FAIL: the spare plan, SPARE_MIX and the other SPARE_ figures, is not set"; exit 1; }
endef

.PHONY: check-spares check-spares-cases
check-spares:
	$(require_spare_plan)
	$(spare_check) --top filter_partition --netlist $(call check_netlist,$(PARTITION_NAME)) \
	  --def $(call check_layout,$(PARTITION_NAME)) --lef $(PARTITION_MACRO_LEF) --islands $(SPARE_ISLANDS_PARTITION) \
	  --max-distance $(SPARE_DISTANCE_UM_PARTITION) --report $(CHECKS)/spares/filter_partition.txt
	$(spare_check) --top texture_filter --netlist $(call check_netlist,$(TOP_NAME)) \
	  --def $(call check_layout,$(TOP_NAME)) --lef $(TOP_MACRO_LEF) --lef $(PARTITION_VIEW_LEF) \
	  --islands $(SPARE_ISLANDS_TOP) $(foreach box,$(SPARE_KEEP_OUTS_TOP),--keep-out $(box)) \
	  $(foreach box,$(SPARE_CHANNELS_TOP),--channel $(box)) --max-distance $(SPARE_DISTANCE_UM_TOP) \
	  --report $(CHECKS)/spares/texture_filter.txt

# A copy of the partition in which one spare's output drives a logic cell,
# one spare input is left open and one spare is missing from its island
# must fail on all three.
SPARE_CASES = $(CHECKS)/spare_cases
SPARE_LOADED = spare_00_inv_0
SPARE_CUT = spare_01_nand2_0
SPARE_CUT_PIN = B
SPARE_REMOVED = spare_02_buf_0

check-spares-cases:
	$(require_spare_plan)
	$(PYTHON) -B tests/cases/spare_break.py --netlist $(call check_netlist,$(PARTITION_NAME)) \
	  --def $(call check_layout,$(PARTITION_NAME)) --loaded $(SPARE_LOADED) --cut $(SPARE_CUT) --cut-pin $(SPARE_CUT_PIN) \
	  --removed $(SPARE_REMOVED) --out $(SPARE_CASES)
	status=0; $(spare_check) --top filter_partition --netlist $(SPARE_CASES)/spare_break.v \
	  --def $(SPARE_CASES)/spare_break.def --lef $(PARTITION_MACRO_LEF) --islands $(SPARE_ISLANDS_PARTITION) \
	  --max-distance $(SPARE_DISTANCE_UM_PARTITION) > $(SPARE_CASES)/check.txt 2>&1 || status=$$?; \
	  grep "^spare_check" $(SPARE_CASES)/check.txt; \
	  test $$status -eq 1 && grep -q "FAIL: output Y of $(SPARE_LOADED) is loaded" $(SPARE_CASES)/check.txt \
	    && grep -q "FAIL: input $(SPARE_CUT_PIN) of $(SPARE_CUT) is open" $(SPARE_CASES)/check.txt \
	    && grep -q "FAIL: island [0-9]* mix: .*missing $(SPARE_REMOVED)" $(SPARE_CASES)/check.txt
	@echo "spare_check refused the loaded output, the open input and the missing spare"

# RESET BOUNDARIES
# A directed test on the RTL of the top: the fall of the core ports after
# core_rst_n falls, config_pending over a core reset, the first message that
# the ring node takes after ring_rst_n rises, and a ring reset in the middle
# of a message, each also with the first synchronizer stage resolving late
# (interface note, Resets).
RESET_BOUNDARIES = $(CHECKS)/reset_boundaries
RESET_BOUNDARIES_TIMEOUT = 120
reset_boundaries_sources = $(addprefix $(1)/,$(call clock_gate_json,d['files'])) tests/cells/ICGx2_ASAP7_75t_R.v \
  tb/models/fakeram7_128x64.sv tb/models/fakeregfile_64x64.sv tests/reset_boundaries/reset_boundaries_tb.sv

.PHONY: reset-boundaries reset-boundaries-case
reset-boundaries:
	@rm -rf $(RESET_BOUNDARIES) && mkdir -p $(RESET_BOUNDARIES)
	@status=0; timeout $(RESET_BOUNDARIES_TIMEOUT) \
	  $(call sim_run_rtl,reset_boundaries_tb,$(call reset_boundaries_sources,.),$(RESET_BOUNDARIES)/run.log) || status=$$?; \
	  grep "reset_boundaries: " $(RESET_BOUNDARIES)/run.log || tail -20 $(RESET_BOUNDARIES)/run.log; \
	  test $$status -eq 0 && grep -q "^reset_boundaries: PASS" $(RESET_BOUNDARIES)/run.log

# Bad inputs: copies of the RTL, each with one patch below, must each fail
# the test on the line that the patch's Expect line names. One node arms
# while its logic is still in reset, one sets config_pending a ring edge
# late, one takes a byte while its logic is in reset and one drops the pin
# gate on ring_out_valid.
RESET_BOUNDARIES_CASES = ring_armed_in_reset pending_set_late ring_byte_in_reset ring_out_ungated

reset-boundaries-case:
	@rm -rf $(RESET_BOUNDARIES)_cases
	@for case in $(RESET_BOUNDARIES_CASES); do \
	  work=$(RESET_BOUNDARIES)_cases/$$case; mkdir -p $$work && cp -r rtl $$work/ \
	    && patch -s -p1 -d $$work < tests/cases/$$case.patch || { echo "reset_boundaries: $$case does not apply"; exit 1; }; \
	  expect=$$(sed -n 's/^Expect: //p' tests/cases/$$case.patch); \
	  test -n "$$expect" || { echo "reset_boundaries: $$case has no Expect line"; exit 1; }; \
	  status=0; timeout $(RESET_BOUNDARIES_TIMEOUT) \
	    $(call sim_run_rtl,reset_boundaries_tb,$(call reset_boundaries_sources,$$work),$$work/run.log) || status=$$?; \
	  if [ $$status -eq 1 ] && grep -qF "$$expect" $$work/run.log; then \
	    echo "reset_boundaries refused $$case: $$(grep -m1 -F "$$expect" $$work/run.log)"; \
	  else echo "reset_boundaries did not refuse $$case (exit $$status)"; tail -5 $$work/run.log; exit 1; fi; \
	done

# PATH CLASSES
# Setup at SS and hold at FF by path class on the final layout, timed on
# sign-off's parasitics, the top on the partition's own views. A report for
# the records, not a check.
CLASS_SLACK_LIMIT = 200
path_classes = PLATFORM_DIR=$(PLATFORM) RESULTS_DIR=$(BUILD)/$(1) FLOW_SETTINGS=$(call layout_settings,$(1)) \
  SDC_FILE=constraints/$(1).func.sdc DONT_USE_FILE=$(DONT_USE_FILE) PARTITION_DIR=$(PARTITION) PARTITION_VIEW_KIND=real \
  CLASS_DB=$(BUILD)/$(1)/final.odb CLASS_SPEF=$(call check_spef,$(1),SS) CLASS_SLACK_LIMIT=$(CLASS_SLACK_LIMIT) \
  CLASS_REPORT=$(CHECKS)/path_classes/$(1).rpt $(PNR) scripts/path_classes.tcl

# HOLD CORRELATION
# Hold at FF of every endpoint near zero on the flow's own extraction of the
# final layout, against sign-off's figure for the same endpoint, the top on
# the partition's own views. The difference sets the levels' hold margins
# (specification, Partition budgets). A report for the records, not a check.
CORRELATION_SLACK_LIMIT = 60
CORRELATION_FLOW_LIMIT = 200
hold_correlation = PLATFORM_DIR=$(PLATFORM) RESULTS_DIR=$(BUILD)/$(1) FLOW_SETTINGS=$(call layout_settings,$(1)) \
  SDC_FILE=constraints/$(1).func.sdc DONT_USE_FILE=$(DONT_USE_FILE) PARTITION_DIR=$(PARTITION) PARTITION_VIEW_KIND=real \
  CORRELATION_DB=$(BUILD)/$(1)/final.odb CORRELATION_SPEF=$(BUILD)/$(1)/final.spef \
  CORRELATION_SLACK_LIMIT=$(CORRELATION_FLOW_LIMIT) CORRELATION_OUT=$(CHECKS)/hold_correlation/$(1).flow.tsv \
  $(PNR) scripts/hold_correlation.tcl > $(CHECKS)/hold_correlation/$(1).log 2>&1 \
  || { tail -5 $(CHECKS)/hold_correlation/$(1).log; exit 1; }; \
  grep "^hold_correlation" $(CHECKS)/hold_correlation/$(1).log; \
  $(PYTHON) scripts/hold_correlation.py --name $(1) --flow $(CHECKS)/hold_correlation/$(1).flow.tsv \
    --signoff $(PARASITICS_DIR)/$(1)/timing/func/FF/sta.tsv --limit $(CORRELATION_SLACK_LIMIT)

.PHONY: hold-correlation
hold-correlation: PNR_THREADS = $(CHECK_THREADS)
hold-correlation:
	@mkdir -p $(CHECKS)/hold_correlation
	@$(call hold_correlation,$(PARTITION_NAME))
	@$(call hold_correlation,$(TOP_NAME))

.PHONY: path-classes
path-classes:
	@mkdir -p $(CHECKS)/path_classes
	$(call path_classes,$(PARTITION_NAME)) > $(CHECKS)/path_classes/$(PARTITION_NAME).log 2>&1 \
	  || { tail -5 $(CHECKS)/path_classes/$(PARTITION_NAME).log; exit 1; }
	grep "^path_classes" $(CHECKS)/path_classes/$(PARTITION_NAME).log
	$(call path_classes,$(TOP_NAME)) > $(CHECKS)/path_classes/$(TOP_NAME).log 2>&1 \
	  || { tail -5 $(CHECKS)/path_classes/$(TOP_NAME).log; exit 1; }
	grep "^path_classes" $(CHECKS)/path_classes/$(TOP_NAME).log
