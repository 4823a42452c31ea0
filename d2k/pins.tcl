# Pin edges of the derivative

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Sort the ports by interface
set west {}
set east {}
set north {}
set south {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    switch -glob -- $name {
        in_* - cmd_* { lappend west $name }
        out_* { lappend east $name }
        axi_* { lappend north $name }
        clk { }
        default { lappend south $name }
    }
}

# Keep side pins to the central band between the macro rows, 3 um clear of them. The rows are as tall
# as a way macro and stand on the core's edges. This runs before the macros are placed.
set core [$block getCoreArea]
set way_height [expr {[[[ord::get_db] findMaster $::env(ITC_WAY_MASTER)] getHeight] / double($dbu)}]
set band_bottom [expr {[$core yMin] / double($dbu) + $way_height + 3.0}]
set band_top [expr {[$core yMax] / double($dbu) - $way_height - 3.0}]
puts [format "pins: side pins between %.2f and %.2f um" $band_bottom $band_top]
set_io_pin_constraint -pin_names $west -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names $east -region right:$band_bottom-$band_top
set_io_pin_constraint -pin_names $north -region top:*

# Keep south pins near the centre, beside the register file and synchronizers
set south_left [expr {$die_width / 2 - 40.0}]
set south_right [expr {$die_width / 2 + 40.0}]
set_io_pin_constraint -pin_names $south -region bottom:$south_left-$south_right

# Bring the core clock in at the middle of the south edge
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0.0] -force_to_die_boundary
