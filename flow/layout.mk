# LAYOUT THROUGH PLACEMENT
# Each stage reads the database of the one before and writes its own, with a
# DEF beside it, so a run restarts from the stage whose inputs changed. The
# partition goes first, since the top places four copies of its abstract.

.PHONY: place-partition place-top place layout-ci check-floorplan check-floorplan-partition check-floorplan-bad pictures

LAYOUT_PLATFORM = $(FLOW_HOME)/platforms/asap7
LAYOUT_COMMON = flow/load.tcl flow/common.tcl

layout_settings = flow/settings_$(if $(filter filter_partition,$(1)),partition,top).tcl
layout_level = $(if $(filter filter_partition,$(1)),partition,top)

# Runs one stage script for the level of the target's folder, with its log,
# run time and peak memory in the folder's logs/.
define layout_stage
@mkdir -p $(@D)/logs
@echo "layout: $(1) of $(notdir $(@D))"
PLATFORM_DIR=$(LAYOUT_PLATFORM) RESULTS_DIR=$(@D) NETLIST=$(@D)/synth.v \
FLOW_SETTINGS=$(call layout_settings,$(notdir $(@D))) SDC_FILE=constraints/$(notdir $(@D)).func.sdc \
DONT_USE_FILE=$(DONT_USE_FILE) PARTITION_DIR=$(PARTITION) \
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

# The top's floorplan places the partition abstract.
$(TOP)/1_floorplan.odb: $(PARTITION)/filter_partition.lef $(PARTITION)/filter_partition_ss.lib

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
