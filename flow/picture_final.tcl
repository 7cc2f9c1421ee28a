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
read_def $results/final.def

# Signal wires over the cells and macros, without fillers and the grid.
gui::fit
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
# About 700 pixels across, and never finer than 0.3 um a pixel.
lassign $die_area die_x0 die_y0 die_x1 die_y1
set resolution [expr {max(0.3, ($die_x1 - $die_x0) / 700.0)}]
save_image -area [lrange $die_area 0 3] -resolution $resolution $results/final.png
