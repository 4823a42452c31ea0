# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source [file join [file dirname [info script]] memory_masters.tcl]
read_memory_masters "layout image" $platform
read_def $::env(IMAGE_DEF)

# Draw macros, cells and signal wires without the power grid. The display controls act
# only when the tool runs with -gui, offscreen where there is no display.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

# Give the area, since a window that was never shown has no size
save_image -area $area -width 800 $::env(IMAGE_PNG)
puts "layout image: $::env(IMAGE_PNG)"
