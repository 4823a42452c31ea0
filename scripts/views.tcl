# Hand-off views

set results $::env(VIEWS_RESULTS)
set out $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
puts "views: corner $corner from $results"

# Read the cells and macros of this corner alone
source scripts/corner_libraries.tcl
read_def $results/6_final.def

# Read the functional constraints without their port drivers. The timing model would take the
# clock port's driving cell into every arc, and the level above drives the ports itself.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/itc_func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

# Write the timing view of this corner
write_timing_model -library_name itc_$corner $out/itc_$corner.lib
puts "views: wrote $out/itc_$corner.lib"

# Write the abstract once, from the slow session
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/itc.lef
    puts "views: wrote $out/itc.lef"
}
