set platform $::env(PLATFORM_DIR)
set results [file normalize $::env(RESULTS_DIR)]
source $::env(FLOW_SETTINGS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $results/placed.def

# Cells and macros over the outline, without wires or the power grid.
gui::fit
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area [lrange $die_area 0 3] -resolution 0.2 $results/placed.png
