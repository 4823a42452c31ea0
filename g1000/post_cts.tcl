# Repair after the clock tree, release 2.0

source $::env(ITC_ROOT)/flow/post_cts.tcl

# Delay the register port's held words in scan shift. Both clocks come from one source there, and the
# core's later tree fails the hold checks of the handshake paths into the core registers. The hold
# repair above mends them at the core registers' D pins, on the counters' setup paths, and the setup
# repair after routing at 1 GHz takes that delay back. Delay cells on the held words' own branches
# serve the same checks off the functional critical paths, which the port's one-period bound leaves slack.
# The margin is wide, because the setup repair after routing speeds up the gates that these paths share
# with the counters' own paths. For the same reason a path's slack is judged without the hold buffers
# that the repair above put at the core register, since the setup repair can shrink them to fast
# buffers.
read_sdc -mode shift $::env(ITC_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
unset_dont_use [get_lib_cells */HB*]

set held_margin 30.0
set held_cell HB4xp67_ASAP7_75t_R
set held_rounds 4

set hold_buffer_reach 150.0

# Add up the delay of the hold buffers on a path, in ps
proc hold_buffer_delay {path_end} {
    set delay 0.0
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[regexp {^hold\d+/Y$} [get_full_name $pin]] && $previous ne ""} {
            set delay [expr {$delay + $arrival - $previous}]
        }
        set previous $arrival
    }
    return $delay
}

proc held_branches {margin reach} {
    set branches [dict create]
    set path_ends {}
    set short 0
    foreach corner {slow fast} {
        lappend path_ends {*}[find_timing_paths -path_delay min -corner $corner -group_path_count 20000 \
            -endpoint_path_count 1 -slack_max [expr {$margin + $reach}]]
    }
    foreach path_end $path_ends {
        set start [get_property $path_end startpoint]
        if {![string match {u_regs.held_*} [get_full_name [get_cells -of_objects $start]]]} {
            continue
        }
        if {[get_property $path_end slack] - [hold_buffer_delay $path_end] >= $margin} {
            continue
        }
        incr short
        set pins [lreverse [[$path_end path] pins]]
        set first [lsearch -exact $pins $start]
        if {[get_property $start direction] ne "output"} {
            incr first
        }
        set output [lindex $pins $first]
        set load [lindex $pins [expr {$first + 1}]]
        if {[get_property $output direction] ne "output" || [get_property $load direction] ne "input"} {
            error "held words: unexpected path from [get_full_name $start]"
        }
        set net [get_full_name [get_nets -of_objects $output]]
        dict lappend branches $net [get_full_name $load]
    }
    puts "held words: $short paths under $margin ps at the slow and fast corners, hold buffers left out"
    return $branches
}

set inserted 0
for {set round 1} {$round <= $held_rounds} {incr round} {
    set branches [held_branches $held_margin $hold_buffer_reach]
    if {[dict size $branches] == 0} {
        break
    }
    dict for {net loads} $branches {
        insert_buffer -buffer_cell $held_cell -load_pins [get_pins [lsort -unique $loads]] -buffer_name held_delay \
            -net_name held_delay_net
        incr inserted
    }
    estimate_parasitics -placement
    puts "held words: round $round, [dict size $branches] nets delayed"
}
set left [held_branches 0.0 $hold_buffer_reach]
puts "held words: $inserted delay cells, [dict size $left] nets still short of hold"
set_dont_use [get_lib_cells */HB*]

# Return to the functional mode, as above
read_sdc -mode func $::env(ITC_SDC)
set_mode func
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
write_def $::env(RESULTS_DIR)/4_cts.def
