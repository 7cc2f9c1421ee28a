# TOP LAYOUT
# The top places the partition as the views of its routed layout, and its
# GDS is merged into the top's. The views and the GDS count among the top's
# back-end inputs, so a new partition layout reruns the top from the tree on.
.PHONY: place-top-views cts-top route-top eco-top gds-top final-top

PARTITION_TOP_VIEWS = $(PARTITION_VIEWS)/filter_partition.lef $(PARTITION_VIEWS)/filter_partition_ss.lib \
  $(PARTITION_VIEWS)/filter_partition_ff.lib $(PARTITION_VIEWS)/budget/filter_partition_ss.lib \
  $(PARTITION_VIEWS)/budget/filter_partition_ff.lib
BACKEND_EXTRA_$(TOP_NAME) = tools/router_options.tcl flow/top_cts.tcl flow/top_route.tcl flow/top_m7_tracks.tcl flow/top_finish.tcl \
  $(PARTITION_TOP_VIEWS) $(PARTITION)/final.gds

$(TOP)/1_floorplan.odb: $(PARTITION_TOP_VIEWS)
$(TOP)/2_pdn.odb: flow/top_m7_tracks.tcl
$(TOP)/7_cts.sha256 $(TOP)/8_route.sha256 $(TOP)/9_eco.sha256 $(TOP)/9_threshold.sha256 $(TOP)/10_power.sha256 $(TOP)/finish.sha256: $(PARTITION_TOP_VIEWS) $(PARTITION)/final.gds

# TARGETS
cts-top: $(TOP)/7_cts.odb
route-top: $(TOP)/8_route.odb
eco-top: $(TOP)/9_eco.odb
gds-top: $(TOP)/final.gds $(TOP)/final.png
final-top: gds-top
