# Hand-off views

set results $::env(VIEWS_RESULTS)
set out $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
puts "views: corner $corner from $results"

# Read the cells and macros of this corner alone
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
        regexp {^(\w+)_(\d+)\.(.*)$} $group -> kind date suffix
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_${corner_tag}_nldm_$date.$suffix
    }
}
foreach macro {fakeram_256x64 fakeregfile_32x46} {
    read_lef $platform/lef/$macro.lef
    read_liberty $platform/lib/NLDM/$macro.lib
}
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
