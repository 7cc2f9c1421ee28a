# LAYOUT THROUGH PLACEMENT
# Each stage reads the database of the one before and writes its own, with a
# DEF beside it, so a run restarts from the stage whose inputs changed. The
# partition goes first, since the top places four copies of its routed views
# (see layout_top.mk).

.PHONY: place-partition place-top place layout-ci check-floorplan check-floorplan-partition check-floorplan-bad pictures

LAYOUT_PLATFORM = $(FLOW_HOME)/platforms/asap7
LAYOUT_COMMON = flow/load.tcl flow/common.tcl

# A level folder is the level's name with the grade, if any, appended, and a
# grade's settings file is the level's with the same ending.
layout_level = $(if $(filter filter_partition%,$(1)),partition,top)
layout_grade = $(patsubst filter_partition%,%,$(patsubst texture_filter%,%,$(1)))
layout_settings = flow/settings_$(call layout_level,$(1))$(call layout_grade,$(1)).tcl

# Runs one stage script for the level of the target's folder, with its log,
# run time and peak memory in the folder's logs/.
define layout_stage
@mkdir -p $(@D)/logs
@echo "layout: $(1) of $(notdir $(@D))"
PLATFORM_DIR=$(LAYOUT_PLATFORM) RESULTS_DIR=$(@D) NETLIST=$(@D)/synth.v \
FLOW_SETTINGS=$(call layout_settings,$(notdir $(@D))) SDC_FILE=constraints/$(notdir $(@D)).func.sdc \
DONT_USE_FILE=$(DONT_USE_FILE) PARTITION_DIR=$(PARTITION) POWER_INPUT=$(call power_input,$(notdir $(@D))) \
/usr/bin/time -f "$(1) %e s %M KB" -o $(@D)/logs/$(1).time $(PNR) flow/$(1).tcl > $(@D)/logs/$(1).log 2>&1 \
  || { tail -40 $(@D)/logs/$(1).log; exit 1; }
@cat $(@D)/logs/$(1).time
endef

# STAGES
# The stage databases are kept, since a later run restarts from them.
.PRECIOUS: $(BUILD)/%/1_floorplan.odb $(BUILD)/%/2_pdn.odb $(BUILD)/%/3_scan_swap.odb \
  $(BUILD)/%/4_global_place.odb $(BUILD)/%/5_scan_stitch.odb $(BUILD)/%/6_detail_place.odb $(BUILD)/%/placed.def

# Each level's floorplan and grid depend on its own settings and scripts.
# The top's settings read the partition outline from the partition's.
.SECONDEXPANSION:
$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/synth.v constraints/%.func.sdc $(DONT_USE_FILE) flow/floorplan.tcl $(LAYOUT_COMMON) \
    $$(call layout_settings,$$*) flow/settings_partition.tcl flow/macros_$$(call layout_level,$$*).tcl
	$(call layout_stage,floorplan)

$(BUILD)/%/2_pdn.odb: $(BUILD)/%/1_floorplan.odb flow/pdn.tcl flow/grid_$$(call layout_level,$$*).tcl
	$(call layout_stage,pdn)

$(BUILD)/%/3_scan_swap.odb: $(BUILD)/%/2_pdn.odb flow/scan_swap.tcl
	$(call layout_stage,scan_swap)

$(BUILD)/%/4_global_place.odb: $(BUILD)/%/3_scan_swap.odb flow/global_place.tcl
	$(call layout_stage,global_place)

$(BUILD)/%/5_scan_stitch.odb: $(BUILD)/%/4_global_place.odb flow/scan_stitch.tcl
	$(call layout_stage,scan_stitch)

$(BUILD)/%/6_detail_place.odb $(BUILD)/%/placed.def &: $(BUILD)/%/5_scan_stitch.odb flow/detail_place.tcl flow/report_placed.tcl
	$(call layout_stage,detail_place)

# The partition's abstract for the top: its LEF and a slow-corner timing view.
$(PARTITION)/filter_partition.lef $(PARTITION)/filter_partition_ss.lib &: $(PARTITION)/6_detail_place.odb flow/abstract.tcl
	$(call layout_stage,abstract)

# PICTURES
$(BUILD)/%/placed.png: $(BUILD)/%/placed.def flow/picture.tcl
	PLATFORM_DIR=$(LAYOUT_PLATFORM) RESULTS_DIR=$(@D) FLOW_SETTINGS=$(call layout_settings,$*) PARTITION_DIR=$(PARTITION) \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -gui flow/picture.tcl > $(@D)/logs/picture.log 2>&1 \
	  || { tail -20 $(@D)/logs/picture.log; exit 1; }

pictures: $(PARTITION)/placed.png $(TOP)/placed.png

# TARGETS
place-partition: $(PARTITION)/placed.def $(PARTITION)/filter_partition.lef
place-top: $(TOP)/placed.def
place: place-partition place-top

# CI places the partition, whose stages stop on the faults that CI must
# catch, and holds it to the floorplan and scan targets.
layout-ci: check-floorplan-partition check-floorplan-bad

# FLOORPLAN CHECK
# Holds each placed level and its settings to the floorplan and scan targets.
check_floorplan = PLATFORM_DIR=$(LAYOUT_PLATFORM) RESULTS_DIR=$(1) FLOW_SETTINGS=$(2) PARTITION_DIR=$(PARTITION) \
  $(PNR) scripts/check_floorplan.tcl

check-floorplan-partition: $(PARTITION)/placed.def
	$(call check_floorplan,$(PARTITION),flow/settings_partition.tcl)

check-floorplan: check-floorplan-partition $(TOP)/placed.def
	$(call check_floorplan,$(TOP),flow/settings_top.tcl)

# The check must refuse a settings file that breaks the targets.
check-floorplan-bad: $(PARTITION)/placed.def
	! $(call check_floorplan,$(PARTITION),tests/cases/floorplan_bad_settings.tcl)
	@echo "check_floorplan refused tests/cases/floorplan_bad_settings.tcl"

# LAYOUT FROM THE CLOCK TREE ON
# Each of these stages keeps a stamp of its inputs' contents beside its
# database, and runs again only when that changes. A fresh checkout renews
# every file date while build/ persists, so dates alone would rerun them all.
# A level's own hook files and other inputs (such as the views of a
# hardened block) are added to BACKEND_EXTRA_<level folder>.
.PHONY: cts-partition route-partition eco-partition gds-partition views-partition final-partition

BACKEND_COMMON = $(LAYOUT_COMMON) flow/corners.tcl flow/reports.tcl
backend_inputs = $(BACKEND_COMMON) $(sort $(call layout_settings,$(1)) flow/settings_partition.tcl) constraints/$(1).func.sdc \
  $(DONT_USE_FILE) $(BACKEND_EXTRA_$(1))

.PRECIOUS: $(BUILD)/%/7_cts.odb $(BUILD)/%/8_route.odb $(BUILD)/%/9_eco.odb $(BUILD)/%/final.odb \
  $(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.gds \
  $(BUILD)/%/10_power.odb $(BUILD)/%/9_threshold.odb $(BUILD)/%/9_threshold.sha256 $(BUILD)/%/7_cts.sha256 $(BUILD)/%/8_route.sha256 $(BUILD)/%/9_eco.sha256 $(BUILD)/%/10_power.sha256 \
  $(BUILD)/%/finish.sha256 $(PARTITION)/views/views.sha256

# The tree stage stitches the chains again from the stitched order.
$(BUILD)/%/7_cts.sha256: $(BUILD)/%/6_detail_place.odb FORCE
	$(call stamp,$< $(BUILD)/$*/scan_chains.txt flow/cts.tcl $(call backend_inputs,$*),cts)

$(BUILD)/%/7_cts.odb: $(BUILD)/%/7_cts.sha256
	$(call layout_stage,cts)

$(BUILD)/%/8_route.sha256: $(BUILD)/%/7_cts.odb FORCE
	$(call stamp,$< flow/route.tcl $(call backend_inputs,$*),route)

$(BUILD)/%/8_route.odb: $(BUILD)/%/8_route.sha256
	$(call layout_stage,route)

$(BUILD)/%/9_eco.sha256: $(BUILD)/%/8_route.odb FORCE
	$(call stamp,$< flow/eco.tcl $(call backend_inputs,$*),eco)

$(BUILD)/%/9_eco.odb: $(BUILD)/%/9_eco.sha256
	$(call layout_stage,eco)

# A level that plans its SLVT cells by path class (threshold_plan in its
# settings) steps the cells of the classes that need it down in threshold
# voltage after the ECO, and power recovery starts from there.
THRESHOLD_PLAN_LEVELS = filter_partition_1200mhz texture_filter_1200mhz
power_input = $(if $(filter $(1),$(THRESHOLD_PLAN_LEVELS)),9_threshold,9_eco)

$(BUILD)/%/9_threshold.sha256: $(BUILD)/%/9_eco.odb FORCE
	$(call stamp,$< flow/threshold_plan.tcl flow/vt_swap.tcl $(call backend_inputs,$*),threshold_plan)

$(BUILD)/%/9_threshold.odb: $(BUILD)/%/9_threshold.sha256
	$(call layout_stage,threshold_plan)

# Threshold voltage steps on the routed design where slack allows. The
# cells keep their outlines and pins, so the wires stand as routed.
$(BUILD)/%/10_power.sha256: $(BUILD)/%/$$(call power_input,$$*).odb FORCE
	$(call stamp,$< flow/power_recovery.tcl flow/vt_swap.tcl $(call backend_inputs,$*),power_recovery)

$(BUILD)/%/10_power.odb: $(BUILD)/%/10_power.sha256
	$(call layout_stage,power_recovery)

# Fill, the final database, DEF and netlist, and the GDS merged by KLayout.
$(BUILD)/%/finish.sha256: $(BUILD)/%/10_power.odb FORCE
	$(call stamp,$< flow/finish.tcl flow/merge_gds.py $(call backend_inputs,$*),finish)

# The stage writes the database first and the other views after it.
$(BUILD)/%/final.odb: $(BUILD)/%/finish.sha256
	$(call layout_stage,finish)

$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.gds: $(BUILD)/%/final.odb ;

# VIEWS
# The LEF and one Liberty view a corner, each corner in a session of its own,
# so that no view takes another corner's delays.
PARTITION_VIEWS = $(PARTITION)/views
VIEW_CORNERS = ss tt ff

$(PARTITION_VIEWS)/views.sha256: $(PARTITION)/final.odb FORCE
	$(call stamp,$< flow/views.tcl flow/budget_view.py $(call backend_inputs,$(PARTITION_NAME)),views)

$(PARTITION_VIEWS)/filter_partition_%.lib: $(PARTITION_VIEWS)/views.sha256
	$(call view_stage,$*)

# The budget view of each corner is written in the same session.
$(PARTITION_VIEWS)/budget/filter_partition_%.lib: $(PARTITION_VIEWS)/filter_partition_%.lib ;

$(PARTITION_VIEWS)/filter_partition.lef: $(PARTITION_VIEWS)/filter_partition_ss.lib

define view_stage
@mkdir -p $(PARTITION)/logs
@echo "layout: views $(1) of $(PARTITION_NAME)"
PLATFORM_DIR=$(LAYOUT_PLATFORM) RESULTS_DIR=$(PARTITION) VIEW_CORNER=$(1) VIEW_DIR=$(PARTITION_VIEWS) VIEW_SPEF= \
FLOW_SETTINGS=$(call layout_settings,$(PARTITION_NAME)) SDC_FILE=$(PARTITION_SDC) \
DONT_USE_FILE=$(DONT_USE_FILE) PARTITION_DIR=$(PARTITION) \
/usr/bin/time -f "views_$(1) %e s %M KB" -o $(PARTITION)/logs/views_$(1).time $(PNR) flow/views.tcl \
  > $(PARTITION)/logs/views_$(1).log 2>&1 || { tail -40 $(PARTITION)/logs/views_$(1).log; exit 1; }
@cat $(PARTITION)/logs/views_$(1).time
endef

# ROUTED PICTURE
$(BUILD)/%/final.png: $(BUILD)/%/final.def flow/picture_final.tcl
	PLATFORM_DIR=$(LAYOUT_PLATFORM) RESULTS_DIR=$(@D) FLOW_SETTINGS=$(call layout_settings,$*) PARTITION_DIR=$(PARTITION) \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -gui flow/picture_final.tcl > $(@D)/logs/picture_final.log 2>&1 \
	  || { tail -20 $(@D)/logs/picture_final.log; exit 1; }

# PARTITION TARGETS
cts-partition: $(PARTITION)/7_cts.odb
route-partition: $(PARTITION)/8_route.odb
eco-partition: $(PARTITION)/9_eco.odb
gds-partition: $(PARTITION)/final.gds $(PARTITION)/final.png
views-partition: $(PARTITION_VIEWS)/filter_partition.lef $(foreach corner,$(VIEW_CORNERS),$(PARTITION_VIEWS)/filter_partition_$(corner).lib)
final-partition: gds-partition views-partition

-include flow/layout_top.mk
