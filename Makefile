SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
BUILD = build
PLATFORM = $(FLOW_HOME)/platforms/asap7
KIT_LIBERTY_DIR = $(PLATFORM)/lib/NLDM
KIT_LEF_DIR = $(PLATFORM)/lef
SDC_HELPER_DIR = /opt/signoff

ifeq ($(wildcard $(KIT_LIBERTY_DIR)),)
$(error the ASAP7 platform is not found under FLOW_HOME ($(FLOW_HOME)))
endif

.PHONY: all celllist synth-partition synth-top equivalence-partition cell-report check-cell-scripts FORCE
all: synth-partition synth-top

# STAMPS
# A stage's stamp holds the hashes of its inputs and is rewritten only when
# they change. A fresh checkout renews every file date while build/ persists,
# so stages rerun on content and never on dates.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SPEED GRADE
# GRADE names a speed grade other than the main 1.1 GHz one. A grade's levels
# build into folders of their own and read their own constraints, settings
# and sign-off configurations, all named after the level with the grade
# appended (make signoff GRADE=1200mhz).
GRADE =
grade_suffix = $(if $(GRADE),_$(GRADE))
PARTITION_NAME = filter_partition$(grade_suffix)
TOP_NAME = texture_filter$(grade_suffix)
CORE_PERIOD_PS = $(shell $(PYTHON) -c "print(round($(CORE_PERIOD_NS) * 1000))")
CORE_PERIOD_NS = $(shell $(PYTHON) -c "import json; print(json.load(open('designs/$(TOP_NAME).json'))['clocks'][0]['period_ns'])")

# RTL
COMMON_RTL = rtl/common/tfu_pkg.sv $(filter-out rtl/common/tfu_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
PARTITION_RTL = $(COMMON_RTL) $(sort $(wildcard rtl/partition/*.sv))
TOP_RTL = $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)) rtl/partition/filter_partition.sv

# APPROVED CELL LIST
CELLLIST = $(BUILD)/celllist
DONT_USE_FILE = $(CELLLIST)/dont_use.txt
KIT_CELL_LIBERTY = $(sort $(wildcard $(KIT_LIBERTY_DIR)/asap7sc7p5t_*.lib $(KIT_LIBERTY_DIR)/asap7sc7p5t_*.lib.gz))
KIT_CELL_LEF = $(sort $(wildcard $(KIT_LEF_DIR)/asap7sc7p5t_*.lef))

celllist: $(CELLLIST)/approved.txt

$(CELLLIST)/inputs.sha256: FORCE
	$(call stamp,scripts/cell_list.py $(KIT_CELL_LIBERTY) $(KIT_CELL_LEF))

$(CELLLIST)/approved.txt $(CELLLIST)/dont_use.txt $(CELLLIST)/physical.txt &: $(CELLLIST)/inputs.sha256
	$(PYTHON) scripts/cell_list.py --liberty-dir $(KIT_LIBERTY_DIR) --lef $(KIT_CELL_LEF) --out $(CELLLIST)

# SYNTHESIS LIBRARIES
# Slow corner, LVT and RVT. SLVT stays out of synthesis, since its share is
# capped and kept for timing repair after placement.
SYNTH_CELL_LIBERTY = $(foreach vt,RVT LVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(firstword $(wildcard $(KIT_LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*))))
SYNTH_CELL_LEF = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef $(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef

# PARTITION SYNTHESIS
PARTITION = $(BUILD)/$(PARTITION_NAME)
PARTITION_SDC = constraints/$(PARTITION_NAME).func.sdc
PARTITION_SHIFT_SDC = constraints/$(PARTITION_NAME).shift.sdc
PARTITION_MACRO_LIBERTY = $(KIT_LIBERTY_DIR)/fakeram7_128x64.lib
PARTITION_MACRO_LEF = $(KIT_LEF_DIR)/fakeram7_128x64.lef
PARTITION_NETLIST = $(PARTITION)/synth.v

synth-partition: $(PARTITION_NETLIST)

$(PARTITION)/synth.sha256: $(DONT_USE_FILE) FORCE
	$(call stamp,tools/tools.mk tools/synth.tcl $(PARTITION_RTL) $(PARTITION_SDC) $(DONT_USE_FILE) $(SYNTH_CELL_LIBERTY) \
	  $(SYNTH_CELL_LEF) $(PARTITION_MACRO_LIBERTY) $(PARTITION_MACRO_LEF) $(SDC_HELPER_DIR)/sdc.tcl,top filter_partition)

$(PARTITION_NETLIST): $(PARTITION)/synth.sha256
	$(call synthesize,filter_partition,$(PARTITION),$(PARTITION_RTL),$(PARTITION_SDC),$(PARTITION_MACRO_LIBERTY),$(PARTITION_MACRO_LEF),)
	$(PYTHON) scripts/cell_report.py $@ --top filter_partition --cells $(CELLLIST) \
	  --macro fakeram7_128x64 | tee $(PARTITION)/synth_cell_report.txt

# TOP SYNTHESIS
# The partition is a hard macro here. Until its timing view exists it is a
# black box, which synthesis times by default margins at its pins.
TOP = $(BUILD)/$(TOP_NAME)
TOP_SDC = constraints/$(TOP_NAME).func.sdc
TOP_MACRO_LIBERTY = $(KIT_LIBERTY_DIR)/fakeregfile_64x64.lib
TOP_MACRO_LEF = $(KIT_LEF_DIR)/fakeregfile_64x64.lef
TOP_NETLIST = $(TOP)/synth.v

synth-top: $(TOP_NETLIST)

$(TOP)/synth.sha256: $(DONT_USE_FILE) FORCE
	$(call stamp,tools/tools.mk tools/synth.tcl $(TOP_RTL) $(TOP_SDC) $(DONT_USE_FILE) $(SYNTH_CELL_LIBERTY) \
	  $(SYNTH_CELL_LEF) $(TOP_MACRO_LIBERTY) $(TOP_MACRO_LEF) $(SDC_HELPER_DIR)/sdc.tcl,top texture_filter black box filter_partition)

$(TOP_NETLIST): $(TOP)/synth.sha256
	$(call synthesize,texture_filter,$(TOP),$(TOP_RTL),$(TOP_SDC),$(TOP_MACRO_LIBERTY),$(TOP_MACRO_LEF),filter_partition)
	$(PYTHON) scripts/cell_report.py $@ --top texture_filter --cells $(CELLLIST) \
	  --macro fakeregfile_64x64 --macro filter_partition | tee $(TOP)/synth_cell_report.txt

# EQUIVALENCE
# Proves a netlist of the partition against its RTL, with scan held off and
# the scan outputs left out of both sides. The synthesis stages guide it.
EQ_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(firstword $(wildcard $(KIT_LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*))))

equivalence-partition: $(PARTITION_NETLIST)
	@test -n "$(NETLIST)" || { echo "equivalence-partition: give NETLIST=path of a partition netlist"; exit 2; }
	@test -f "$(NETLIST)" || { echo "equivalence-partition: $(NETLIST) not found"; exit 2; }
	$(call equivalence,$(PARTITION)/equivalence,filter_partition,$(PARTITION_RTL),$(NETLIST),$(PARTITION)/stages,core_clk,scan_out,scan_en=0,$(PARTITION_MACRO_LIBERTY))

# INSTANCE REPORT
MACROS = fakeram7_128x64 fakeregfile_64x64 filter_partition

cell-report: $(CELLLIST)/approved.txt
	@test -n "$(NETLIST)" || { echo "cell-report: give NETLIST=path of a netlist"; exit 2; }
	$(PYTHON) scripts/cell_report.py $(NETLIST) --cells $(CELLLIST) $(foreach macro,$(MACROS),--macro $(macro))

# Each cell script must stop on a bad input: an AND-OR name without readable
# input groups, and a netlist with a fractional drive and an AO32.
check-cell-scripts: $(CELLLIST)/approved.txt
	status=0; $(PYTHON) scripts/cell_list.py --liberty-dir tests/cases/cell_list_bad \
	  --lef tests/cases/cell_list_bad/cells.lef --out $(BUILD)/cell_scripts_check 2>&1 | tee $(BUILD)/cell_list_bad.txt || status=$$?; \
	  test $$status -eq 2 && grep -q "AOX21 has no readable input groups" $(BUILD)/cell_list_bad.txt
	status=0; $(PYTHON) scripts/cell_report.py tests/cases/outside_list.v --cells $(CELLLIST) | tee $(BUILD)/cell_report_bad.txt || status=$$?; \
	  test $$status -eq 1 && grep -q "NAND2xp5_ASAP7_75t_R 1" $(BUILD)/cell_report_bad.txt && grep -q "AO32x1_ASAP7_75t_R 1" $(BUILD)/cell_report_bad.txt
	@echo "both cell scripts refused their bad inputs"

FORCE:

-include flow/layout.mk
upper = $(shell echo $(1) | tr a-z A-Z)

# TIMING LIBRARIES
# The kit's clock gates pass no clock in the timer once case analysis holds
# their test enable at 1, as shift mode does, because a condition on the
# gated clock arc then reads false. Sign-off times those registers, so the
# hand-off constraints and flat timing in shift mode read a run-time copy of
# the flop libraries whose clock gate arcs carry no condition. The copies
# stay in the build tree.
OPEN_GATE_LIBERTY = $(BUILD)/open_gate_liberty
kit_seq_liberty = $(foreach vt,R L SL,$(firstword $(wildcard $(KIT_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(call upper,$(1))_nldm_2*)))
open_gate_seq_liberty = $(addprefix $(OPEN_GATE_LIBERTY)/,$(notdir $(call kit_seq_liberty,$(1))))

$(OPEN_GATE_LIBERTY)/asap7sc7p5t_SEQ_%.lib: $(KIT_LIBERTY_DIR)/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@.new
	test $$(grep -c 'when : "(ENA) + (!ENA \* SE)";' $<) -gt 0
	! grep -q 'when : "(ENA) + (!ENA \* SE)";' $@.new
	mv $@.new $@

include scripts/checks.mk
include scripts/handoff_check.mk

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, so that one run shows every
# fault. The last line counts the steps, and any failure fails the run.
CI = $(BUILD)/ci
CI_SIGNOFF_CHECKS = lock,design,bench,coverage,mutants
CI_PARTITION_CHECKS = lock,design
GRADE_CONFIGS = filter_partition_1200mhz texture_filter_1200mhz

define ci_step
if $(2) > $(CI)/$(1).log 2>&1; then echo "PASS $(1)"; echo pass >> $(CI)/tally; \
else echo "FAIL $(1) (last lines of $(CI)/$(1).log follow)"; tail -25 $(CI)/$(1).log; echo fail >> $(CI)/tally; fi
endef

# The speed grades' configurations through the lock and design checks. The
# lock check alone judges nothing where the locked limits are not beside the
# checkout, and a run that judges nothing fails.
.PHONY: grade-design-check
grade-design-check:
	$(foreach level,$(GRADE_CONFIGS),signoff run signoff/$(level).toml --only lock,design --out $(CI)/design_$(level) &&) true

.PHONY: ci
ci:
	@rm -rf $(CI) && mkdir -p $(CI) && touch $(CI)/tally
	@$(call ci_step,bench,signoff run signoff/texture_filter.toml --only $(CI_SIGNOFF_CHECKS) --out $(CI)/signoff_top)
	@$(call ci_step,partition_design,signoff run signoff/filter_partition.toml --only $(CI_PARTITION_CHECKS) --out $(CI)/signoff_partition)
	@$(call ci_step,grade_design,$(MAKE) grade-design-check)
	@$(call ci_step,cell_scripts,$(MAKE) check-cell-scripts)
	@$(call ci_step,clock_gates,$(MAKE) clock-gate-check)
	@$(call ci_step,reset_boundaries,$(MAKE) reset-boundaries reset-boundaries-case)
	@$(call ci_step,partition_layout,$(MAKE) place-partition layout-ci)
	@$(call ci_step,partition_equivalence,$(MAKE) equivalence-partition NETLIST=$(PARTITION)/4_global_place.v)
	@$(call ci_step,top_synthesis,$(MAKE) synth-top)
	@$(call ci_step,partition_early,signoff run signoff/filter_partition.toml --early $(PARTITION)/placed.def --out $(CI)/early_partition)
	@$(call ci_step,top_early,signoff run signoff/texture_filter.toml --early $(TOP_NETLIST) --out $(CI)/early_top)
	@$(call ci_step,check_cases,$(MAKE) project-check-cases)
	@echo "$$(grep -c pass $(CI)/tally) passed, $$(grep -c fail $(CI)/tally) failed"
	@! grep -q fail $(CI)/tally

# SIGN-OFF PARASITICS
# Sign-off's own extraction of each level's final layout, in a folder of its
# own, for the top's timing views and the hand-off. It runs again when the
# layout or the level's sign-off configuration changes.
HANDOFF_PARASITICS = $(BUILD)/parasitics

$(HANDOFF_PARASITICS)/%/inputs.sha256: $(BUILD)/%/final.def FORCE
	$(call stamp,$< $(BUILD)/$*/final.gds signoff/$*.toml signoff/$*.limits.toml,parasitics)

$(HANDOFF_PARASITICS)/%/parasitics/SS.spef: $(HANDOFF_PARASITICS)/%/inputs.sha256
	signoff run signoff/$*.toml --only parasitics --out $(HANDOFF_PARASITICS)/$*/parasitics.run > $(HANDOFF_PARASITICS)/$*/run.log 2>&1 \
	  || { tail -20 $(HANDOFF_PARASITICS)/$*/run.log; exit 1; }
	rm -rf $(HANDOFF_PARASITICS)/$*/parasitics && mv $(HANDOFF_PARASITICS)/$*/parasitics.run/parasitics $(HANDOFF_PARASITICS)/$*/parasitics
	for corner in SS TT FF; do test -s $(HANDOFF_PARASITICS)/$*/parasitics/$$corner.spef \
	  || { echo "parasitics: no $$corner.spef for $*"; exit 1; }; done

$(HANDOFF_PARASITICS)/%/parasitics/TT.spef $(HANDOFF_PARASITICS)/%/parasitics/FF.spef: $(HANDOFF_PARASITICS)/%/parasitics/SS.spef ;
.PRECIOUS: $(HANDOFF_PARASITICS)/%/inputs.sha256 $(HANDOFF_PARASITICS)/%/parasitics/SS.spef

# TOP VIEWS
# The top's LEF and one Liberty view a corner for the cluster top, each in a
# session of its own, as for the partition, on sign-off's parasitics of the
# top. The flow's own extraction differs from sign-off's on long port nets
# (up to 17.5 ps of slack on req_valid at SS), and the views follow the
# parasitics they are timed on.
TOP_VIEWS = $(TOP)/views

$(TOP_VIEWS)/texture_filter_%.lib: $(TOP)/final.odb $(HANDOFF_PARASITICS)/$(TOP_NAME)/parasitics/SS.spef \
  flow/views.tcl $(call layout_settings,$(TOP_NAME)) flow/settings_top.tcl $(TOP_SDC)
	@mkdir -p $(TOP)/logs
	PLATFORM_DIR=$(LAYOUT_PLATFORM) RESULTS_DIR=$(TOP) VIEW_CORNER=$* VIEW_DIR=$(TOP_VIEWS) \
	VIEW_SPEF=$(HANDOFF_PARASITICS)/$(TOP_NAME)/parasitics/$(call upper,$*).spef \
	FLOW_SETTINGS=$(call layout_settings,$(TOP_NAME)) SDC_FILE=$(TOP_SDC) \
	DONT_USE_FILE=$(DONT_USE_FILE) PARTITION_DIR=$(PARTITION) \
	$(PNR) flow/views.tcl > $(TOP)/logs/views_$*.log 2>&1 || { tail -40 $(TOP)/logs/views_$*.log; exit 1; }

$(TOP_VIEWS)/texture_filter.lef: $(TOP_VIEWS)/texture_filter_ss.lib

views-top: $(TOP_VIEWS)/texture_filter.lef $(foreach corner,ss tt ff,$(TOP_VIEWS)/texture_filter_$(corner).lib)

# HAND-OFF CONSTRAINTS
# Plain SDC for each level, mode and corner, written by the timer from the
# sign-off constraints read on the final layout as sign-off reads them, so
# that every budget names the reference register that sign-off took at that
# corner. OpenROAD writes them, since the router's own mean-arrival
# procedure picks other registers (tools/README.rst).
HANDOFF_SDC = $(BUILD)/handoff_sdc$(grade_suffix)
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
KIT_CELL_LEF_CORE = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
kit_corner_liberty = $(foreach vt,R L SL,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(firstword $(wildcard $(KIT_LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)VT_$(call upper,$(1))_nldm_2*))))
handoff_corner_liberty = $(filter-out $(call kit_seq_liberty,$(1)),$(call kit_corner_liberty,$(1))) $(call open_gate_seq_liberty,$(1))

handoff_sdc_source = $(if $(filter shift,$(2)),$(if $(filter filter_partition,$(1)),$(PARTITION_SHIFT_SDC),constraints/texture_filter.shift.sdc),$(if $(filter filter_partition,$(1)),$(PARTITION_SDC),$(TOP_SDC)))
handoff_layout = $(if $(filter filter_partition,$(1)),$(PARTITION),$(TOP))
handoff_lefs = $(KIT_CELL_LEF_CORE) $(if $(filter filter_partition,$(1)),$(PARTITION_MACRO_LEF),$(TOP_MACRO_LEF) $(PARTITION_VIEWS)/filter_partition.lef)
handoff_libs = $(call handoff_corner_liberty,$(2)) $(if $(filter filter_partition,$(1)),$(PARTITION_MACRO_LIBERTY),$(TOP_MACRO_LIBERTY) $(PARTITION_VIEWS)/filter_partition_$(2).lib)
handoff_name = $(if $(filter filter_partition,$(1)),$(PARTITION_NAME),$(TOP_NAME))
HANDOFF_COMMIT := $(shell git rev-parse --short=12 HEAD 2>/dev/null || echo unknown)$(shell git diff --quiet HEAD 2>/dev/null || echo -modified)

define handoff_sdc_rule
$(HANDOFF_SDC)/$(1).$(2).$(3).sdc: $(call handoff_layout,$(1))/final.def $(call handoff_sdc_source,$(1),$(2)) \
  $(HANDOFF_PARASITICS)/$(call handoff_name,$(1))/parasitics/SS.spef $(call handoff_libs,$(1),$(3)) flow/handoff_sdc.tcl
	@mkdir -p $$(@D)
	HANDOFF_LEFS="$(call handoff_lefs,$(1))" HANDOFF_LIBS="$(call handoff_libs,$(1),$(3))" \
	HANDOFF_DEF=$(call handoff_layout,$(1))/final.def \
	HANDOFF_SPEF=$(HANDOFF_PARASITICS)/$(call handoff_name,$(1))/parasitics/$(call upper,$(3)).spef \
	HANDOFF_SDC=$(call handoff_sdc_source,$(1),$(2)) HANDOFF_OUT=$$@ \
	HANDOFF_LEVEL=$(call handoff_name,$(1)) HANDOFF_CORNER=$(call upper,$(3)) \
	openroad -no_init -no_splash -threads 4 -exit flow/handoff_sdc.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
endef
$(foreach level,filter_partition texture_filter,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))
HANDOFF_SDC_FILES = $(foreach level,filter_partition texture_filter,$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC)/$(level).$(mode).$(corner).sdc)))

.PHONY: handoff-sdc
handoff-sdc: $(HANDOFF_SDC_FILES)

# Flat timing of the final layouts reads the top's hand-off constraints, so
# that it counts the block's ports from the register that the top's sign-off
# and the cluster count them from, not from the mean over every register of
# both levels.
flat-timing: $(if $(filter final,$(CHECK_STAGE)),$(foreach mode,func shift,$(foreach corner,ss ff,\
  $(HANDOFF_SDC)/texture_filter.$(mode).$(corner).sdc)))
flat-timing-reference-case: $(HANDOFF_SDC)/texture_filter.func.ff.sdc

# HAND-OFF
# The views that go to the cluster top, gathered in one folder with a
# manifest that ties each file to its commit, grade and sign-off run.
HANDOFF = $(BUILD)/handoff$(grade_suffix)

.PHONY: handoff views-top signoff
handoff: final-partition final-top views-top $(CELLLIST)/approved.txt \
  $(HANDOFF_PARASITICS)/$(PARTITION_NAME)/parasitics/SS.spef $(HANDOFF_SDC_FILES)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(TOP)/final.gds $(HANDOFF)/texture_filter.gds
	cp $(PARTITION)/final.gds $(HANDOFF)/filter_partition.gds
	cp $(TOP)/final.v $(HANDOFF)/texture_filter.v
	cp $(PARTITION)/final.v $(HANDOFF)/filter_partition.v
	cp $(TOP_VIEWS)/texture_filter.lef $(PARTITION_VIEWS)/filter_partition.lef $(HANDOFF)/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(PARTITION_VIEWS)/filter_partition_$$corner.lib $(TOP_VIEWS)/texture_filter_$$corner.lib $(HANDOFF)/; \
	  grep -q cell_leakage_power $(HANDOFF)/filter_partition_$$corner.lib \
	    && grep -q cell_leakage_power $(HANDOFF)/texture_filter_$$corner.lib \
	    || { echo "handoff: a $$corner view carries no leakage"; exit 1; }; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_PARASITICS)/$(TOP_NAME)/parasitics/$$(echo $$corner | tr a-z A-Z).spef $(HANDOFF)/texture_filter_$$corner.spef; \
	  cp $(HANDOFF_PARASITICS)/$(PARTITION_NAME)/parasitics/$$(echo $$corner | tr a-z A-Z).spef $(HANDOFF)/filter_partition_$$corner.spef; \
	done
	cp $(HANDOFF_SDC_FILES) $(HANDOFF)/
	cp $(CELLLIST)/approved.txt $(HANDOFF)/approved_cells.txt
	cp scripts/cell_list.py scripts/cell_report.py $(HANDOFF)/
	{ $(PYTHON) scripts/cell_report.py $(TOP)/final.v --top texture_filter --cells $(CELLLIST) \
	    --macro fakeregfile_64x64 --macro filter_partition; \
	  $(PYTHON) scripts/cell_report.py $(PARTITION)/final.v --top filter_partition --cells $(CELLLIST) \
	    --macro fakeram7_128x64; } > $(HANDOFF)/instance_report.txt
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) --commit $(HANDOFF_COMMIT) --grade "$(if $(GRADE),$(GRADE),1100mhz)" \
	  --signoff $(PARTITION_NAME)=$(BUILD)/signoff/$(PARTITION_NAME)/report.json \
	  --signoff $(TOP_NAME)=$(BUILD)/signoff/$(TOP_NAME)/report.json \
	  --layout $(PARTITION_NAME)=$(PARTITION)/final.def --layout $(TOP_NAME)=$(TOP)/final.def
	ls -l $(HANDOFF)

# HAND-OFF CONSTRAINT COMPARISON
# Each delivered SDC is read back on the final layout, written in sign-off's
# units and compared, command by command and port by port, with the
# constraints as sign-off read them in its own run of that layout.
HANDOFF_COMPARE = $(BUILD)/handoff_compare$(grade_suffix)

define handoff_compare_rule
$(HANDOFF_COMPARE)/$(1).$(2).$(3).txt: $(HANDOFF)/manifest.txt scripts/handoff_sdc_readback.tcl scripts/sdc_compare.py
	@mkdir -p $$(@D)
	HANDOFF_LEFS="$(call handoff_lefs,$(1))" HANDOFF_LIBS="$(call handoff_libs,$(1),$(3))" \
	HANDOFF_DEF=$(call handoff_layout,$(1))/final.def \
	HANDOFF_SPEF=$(HANDOFF_PARASITICS)/$(call handoff_name,$(1))/parasitics/$(call upper,$(3)).spef \
	HANDOFF_SDC=$(HANDOFF)/$(1).$(2).$(3).sdc READBACK_OUT=$$(@:.txt=.sdc) \
	openroad -no_init -no_splash -threads 4 -exit scripts/handoff_sdc_readback.tcl > $$(@:.txt=.log) 2>&1 \
	  || { tail -20 $$(@:.txt=.log); exit 1; }
	$(PYTHON) scripts/sdc_compare.py $(BUILD)/signoff/$(call handoff_name,$(1))/timing/$(2)/$(call upper,$(3))/effective.sdc \
	  $$(@:.txt=.sdc) --label "$(1) $(2) $(call upper,$(3))" --report $(BUILD)/signoff/$(call handoff_name,$(1))/report.json \
	  --layout $(call handoff_layout,$(1))/final.def > $$@.new || { cat $$@.new; exit 1; }
	mv $$@.new $$@
endef
$(foreach level,filter_partition texture_filter,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_compare_rule,$(level),$(mode),$(corner))))))

.PHONY: handoff-sdc-compare handoff-sdc-compare-case
handoff-sdc-compare: $(foreach level,filter_partition texture_filter,$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_COMPARE)/$(level).$(mode).$(corner).txt)))
	@grep -h ": PASS\|: FAIL" $^
	@echo "handoff_sdc_compare: $$(grep -l ': PASS' $^ | wc -l) of $(words $^) hand-off constraint files equal sign-off's"

# One delivered SDC with a single input delay moved by 10 ps must fail.
handoff-sdc-compare-case: $(HANDOFF)/manifest.txt
	@mkdir -p $(HANDOFF_COMPARE)/case
	sed -f tests/cases/handoff_sdc_changed_delay.sed $(HANDOFF)/texture_filter.func.ss.sdc > $(HANDOFF_COMPARE)/case/texture_filter.func.ss.sdc
	@! cmp -s $(HANDOFF)/texture_filter.func.ss.sdc $(HANDOFF_COMPARE)/case/texture_filter.func.ss.sdc \
	  || { echo "handoff_sdc_compare case: the bad case changed nothing"; exit 1; }
	HANDOFF_LEFS="$(call handoff_lefs,texture_filter)" HANDOFF_LIBS="$(call handoff_libs,texture_filter,ss)" \
	HANDOFF_DEF=$(TOP)/final.def HANDOFF_SPEF=$(HANDOFF_PARASITICS)/$(TOP_NAME)/parasitics/SS.spef \
	HANDOFF_SDC=$(HANDOFF_COMPARE)/case/texture_filter.func.ss.sdc READBACK_OUT=$(HANDOFF_COMPARE)/case/readback.sdc \
	openroad -no_init -no_splash -threads 4 -exit scripts/handoff_sdc_readback.tcl > $(HANDOFF_COMPARE)/case/readback.log 2>&1
	@if $(PYTHON) scripts/sdc_compare.py $(BUILD)/signoff/$(TOP_NAME)/timing/func/SS/effective.sdc \
	  $(HANDOFF_COMPARE)/case/readback.sdc --label "changed fill_data[3] delay" > $(HANDOFF_COMPARE)/case/compare.txt; then \
	  cat $(HANDOFF_COMPARE)/case/compare.txt; echo "handoff_sdc_compare case: FAIL, a moved input delay passed"; exit 1; \
	elif grep -q "port fill_data\[3\]" $(HANDOFF_COMPARE)/case/compare.txt; then \
	  grep -A2 "port fill_data\[3\]" $(HANDOFF_COMPARE)/case/compare.txt; echo "handoff_sdc_compare case: PASS, refused on fill_data[3]"; \
	else cat $(HANDOFF_COMPARE)/case/compare.txt; echo "handoff_sdc_compare case: FAIL, refused for another reason"; exit 1; fi

# RELEASE PICTURES
# The routed pictures of this grade's levels, made only from layouts that a
# passing sign-off run of this build judged, and copied into runs/pictures.
.PHONY: release-pictures
release-pictures: $(PARTITION)/final.png $(TOP)/final.png
	$(PYTHON) scripts/judged_layout.py $(BUILD)/signoff/$(PARTITION_NAME)/report.json $(PARTITION)/final.def
	$(PYTHON) scripts/judged_layout.py $(BUILD)/signoff/$(TOP_NAME)/report.json $(TOP)/final.def
	cp $(PARTITION)/final.png runs/pictures/$(PARTITION_NAME).png
	cp $(TOP)/final.png runs/pictures/$(TOP_NAME).png

# SIGN-OFF
# Both levels from RTL to GDS, then the whole sign-off of each level, the
# partition first, the project's own checks, the hand-off and its check. Every step
# runs, and any failure fails the target. SIGNOFF_ARGS reaches both whole
# runs: make signoff SIGNOFF_ARGS=--release gives the release bars.
SIGNOFF_LOGS = $(BUILD)/signoff_logs$(grade_suffix)
SIGNOFF_ARGS =

signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS) && touch $(SIGNOFF_LOGS)/tally
	@$(call signoff_step,layout,$(MAKE) final-partition final-top)
	@$(call signoff_step,$(PARTITION_NAME),signoff run signoff/$(PARTITION_NAME).toml $(SIGNOFF_ARGS))
	@$(call signoff_step,$(TOP_NAME),signoff run signoff/$(TOP_NAME).toml $(SIGNOFF_ARGS))
	@$(call signoff_step,project_checks,$(MAKE) -k project-checks CHECK_STAGE=final)
	@$(call signoff_step,handoff,{ $(MAKE) -j 3 handoff-sdc && $(MAKE) handoff; })
	@$(call signoff_step,handoff_check,$(MAKE) handoff-check)
	@echo "$$(grep -c pass $(SIGNOFF_LOGS)/tally) passed, $$(grep -c fail $(SIGNOFF_LOGS)/tally) failed"
	@! grep -q fail $(SIGNOFF_LOGS)/tally

define signoff_step
if $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then echo "PASS $(1)"; echo pass >> $(SIGNOFF_LOGS)/tally; \
else echo "FAIL $(1): $$(tail -1 $(SIGNOFF_LOGS)/$(1).log)"; echo fail >> $(SIGNOFF_LOGS)/tally; fi
endef
