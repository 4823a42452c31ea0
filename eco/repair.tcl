# Release 1.1 timing repair of the patch, before routing

# Only new cells may change: start cells keep their size and place
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach inst $spare_insts {
    $inst setDoNotTouch 1
}
estimate_parasitics -placement

# Give the worst slack at a list of pins over the given scenes
proc worst_at {pins side scene_list} {
    set worst ""
    foreach scene $scene_list {
        foreach path [find_timing_paths -to $pins -path_delay $side -scene $scene -group_path_count 1000 \
                -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Counter D pins by bit
set counter_pins [dict create]
foreach counter {lookups hits misses corrected uncorrectable dropped faults axi_errors} {
    for {set bit 0} {$bit < 32} {incr bit} {
        set inst [eco_inst "u_regs.${counter}\[$bit\]\$_DFF_P_"]
        dict lappend counter_pins $bit [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
    }
}
set all_counter_pins [concat {*}[dict values $counter_pins]]
proc summary {label} {
    puts [format "eco: %s counter D pins: setup %.1f ps at SS, hold %.1f ps at TT and FF; worst setup %.1f ps, hold %.1f ps" \
        $label [worst_at $::all_counter_pins max $::setup_scenes] [worst_at $::all_counter_pins min $::hold_scenes] \
        [worst_slack -max] [worst_slack -min]]
}
summary "placed patch,"

# Slew, load and fanout of the new nets first, since the patch joins many loads to single old nets
repair_design
summary "buffered,"

# Delay the management-side registers that the patch reads (write data, address and write flag) where their
# paths first enter a new cell, so that one chain serves all counters of a bit and the 1.0 registers keep
# their paths. In shift mode both clocks are one, and clk reaches the counters about 100 ps after clk_mgmt
# reaches these registers. A chain grows until the register's paths into the counters meet the hold margin at
# FF, and stops before its setup paths (the crossing's 1,176 ps bound) fall under the floor.
set hold_margin 12.0
set setup_floor 20.0
set hold_scene shift_FF
set delay_cell HB4xp67_ASAP7_75t_R
unset_dont_use [get_lib_cells */HB*]
set delay_cells {}
proc path_slack {from_pin pins side scene} {
    set worst ""
    foreach path_end [find_timing_paths -from $from_pin -to $pins -path_delay $side -scene $scene \
            -group_path_count 100 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
proc entry_pins {from_pin pins scene} {
    set path_end [lindex [find_timing_paths -from $from_pin -to $pins -path_delay min -scene $scene] 0]
    if {$path_end eq ""} {
        return {}
    }
    foreach pin [lreverse [[$path_end path] pins]] {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
            continue
        }
        set db_pin [sta::sta_to_db_pin $pin]
        if {[dict exists $::start_status [[$db_pin getInst] getName]]} {
            continue
        }
        set loads {}
        foreach iterm [[$db_pin getNet] getITerms] {
            if {[$iterm isInputSignal] && ![dict exists $::start_status [[$iterm getInst] getName]]} {
                lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        return $loads
    }
    return {}
}
set sources {u_regs.held_write$_DFFE_PP_}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend sources "u_regs.held_address\[$bit\]\$_DFFE_PP_"
}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend sources "u_regs.held_data\[$bit\]\$_DFFE_PP_"
}
foreach source $sources {
    set flop [eco_inst $source]
    set clock_pin [get_pins "[$flop getName]/CLK"]
    set hold [path_slack $clock_pin $all_counter_pins min $hold_scene]
    if {$hold eq "" || $hold >= $hold_margin} {
        continue
    }
    set box [$flop getBBox]
    set location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set count 0
    while {$hold < $hold_margin && $count < 6} {
        set loads [entry_pins $clock_pin $all_counter_pins $hold_scene]
        if {![llength $loads]} {
            break
        }
        incr count
        set name eco_hold_[regsub -all {[^a-z0-9]+} [string map {u_regs. {} $_DFFE_PP_ {}} $source] _]$count
        set cell [insert_buffer -buffer_cell $delay_cell -load_pins $loads -location $location \
            -buffer_name $name -net_name ${name}_net]
        lappend delay_cells [get_full_name $cell]
        set hold [path_slack $clock_pin $all_counter_pins min $hold_scene]
        if {[path_slack $clock_pin $all_counter_pins max func_SS] < $setup_floor} {
            puts "eco: $source chain stops at setup"
            break
        }
    }
    puts [format "eco: %s %d delay cells, hold %.1f ps into the counters" $source $count $hold]
}
set_dont_use [get_lib_cells */HB*]
puts "eco: [llength $delay_cells] delay cells on the management-side registers"
summary "write path delayed,"

# Setup and the hold that is left, with new cells only
repair_timing -setup -skip_cell_moves -setup_margin 5

# Then give the paths through the patch more margin, since the counter paths lost 36 ps from the placement
# estimate to the routed extraction on eco-3. Start nets are held too, so that only the patch's own cells and nets
# change; a margin of 40 ps on every path took 878 buffers on eco-4.
set held_nets {}
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
repair_timing -setup -skip_cell_moves -setup_margin 40
foreach net $held_nets {
    $net setDoNotTouch 0
}
repair_timing -hold -skip_cell_moves -hold_margin 10
summary "repaired,"
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
legalize_new
check_placement

# Name every cell that the repair added with the patch's prefix
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_status $name] && ![string match eco_* $name] && ![string match spare_* $name]} {
        $inst rename eco_$name
        incr renamed
    }
}
puts "eco: $renamed repair cells renamed with the prefix eco_"
