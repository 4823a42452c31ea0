# Threshold recovery

# Swap logic cells to their next higher threshold twin (SLVT to LVT, LVT to RVT) where setup
# slack allows, since leakage at SS is a large share of idle power. The twins share their
# footprint and pins, so placement and wires stay. Clock cells, clock gates and flops keep
# their threshold. Each round swaps every cell with twice the margin of slack, then takes
# back the swaps that left their cell under the margin.
proc vt_twin {master_name} {
    if {[regsub {_ASAP7_75t_SL$} $master_name {_ASAP7_75t_L} twin]} {
        return $twin
    }
    if {[regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_R} twin]} {
        return $twin
    }
    return ""
}

# List the low-threshold logic cells off the clock network, each with its output pins
proc vt_candidates {} {
    set candidates {}
    foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_*L"] {
        if {[regexp {^(ICG|DFF|SDF|DLL|DHL|TIE|TAP|DECAP|FILL)} [get_property $cell ref_name]]} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set clocked 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clocked 1
            }
        }
        if {!$clocked} {
            lappend candidates [list $cell [get_pins -of_objects $cell -filter "direction == output"]]
        }
    }
    return $candidates
}

# Give the worst setup slack over a cell's output pins, or nothing if none is timed. Cells
# that both modes hold constant, such as the scan_en tree, read as unbounded slack here and
# move up too, which costs nothing in either mode.
proc vt_slack {pins} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack]} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Take back every swapped driver of a pin over its slew or capacitance limit, since a
# higher threshold also drives more weakly
proc vt_guard_limits {original} {
    set taken_back 0
    for {set pass 1} {$pass <= 5} {incr pass} {
        with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
        set drivers {}
        foreach line [split $text "\n"] {
            if {![string match {*(VIOLATED)*} $line]} {
                continue
            }
            if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
                error "vt recovery: cannot read the limit report line '$line'"
            }
            set pattern [string map {[ \\[ ] \\]} $name]
            set pin [expr {[string match */* $name] ? [get_pins -quiet $pattern] : [get_ports -quiet $pattern]}]
            if {$pin eq ""} {
                error "vt recovery: no pin or port $name from the limit report"
            }
            foreach net [get_nets -quiet -of_objects $pin] {
                foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                    lappend drivers [get_full_name [get_cells -of_objects $driver]]
                }
            }
        }
        set count 0
        foreach name [lsort -unique $drivers] {
            if {[dict exists $original $name]} {
                replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] [dict get $original $name]
                dict unset original $name
                incr count
            }
        }
        incr taken_back $count
        if {!$count} {
            break
        }
    }
    puts "vt recovery: $taken_back swaps taken back for slew or capacitance limits"
    return $original
}

proc recover_vt {margin} {
    # Stop after two rounds. Each later round retries about a thousand cells that were taken
    # back before, and keeps a few dozen more for under 1% of the logic's leakage.
    set original {}
    for {set round 1} {$round <= 2} {incr round} {
        set swaps {}
        foreach candidate [vt_candidates] {
            lassign $candidate cell pins
            set slack [vt_slack $pins]
            if {$slack ne "" && $slack > 2 * $margin} {
                lappend swaps [list $slack $cell [get_property $cell ref_name] $pins]
            }
        }
        if {![llength $swaps]} {
            break
        }
        foreach swap $swaps {
            lassign $swap slack cell old
            replace_cell $cell [vt_twin $old]
        }

        # Take back swaps under the margin a quarter at a time, those with the least slack
        # to begin with first, since each take-back also frees slack for the others on
        # its path. Each step reads all slacks once, as the timer updates after changes.
        set kept [lsort -real -increasing -index 0 $swaps]
        for {set step 0} {$step < 10} {incr step} {
            set under {}
            set rest {}
            foreach swap $kept {
                set slack [vt_slack [lindex $swap 3]]
                if {$slack ne "" && $slack < $margin} {
                    lappend under $swap
                } else {
                    lappend rest $swap
                }
            }
            if {![llength $under]} {
                break
            }
            set count [expr {$step == 9 ? [llength $under] : max(1, [llength $under] / 4)}]
            foreach swap [lrange $under 0 [expr {$count - 1}]] {
                lassign $swap slack cell old
                replace_cell $cell $old
            }
            set kept [lsort -real -increasing -index 0 [concat [lrange $under $count end] $rest]]
        }
        foreach swap $kept {
            lassign $swap slack cell old
            set name [get_full_name $cell]
            if {![dict exists $original $name]} {
                dict set original $name $old
            }
        }
        puts [format "vt recovery: round %d, %d of %d swaps kept, setup wns %.1f ps" \
            $round [llength $kept] [llength $swaps] [worst_slack -max]]
        if {![llength $kept]} {
            break
        }
    }
    set original [vt_guard_limits $original]

    # Time the design afresh before the hold repair, which costs a few seconds. One run read
    # a worst slack here 1 ns below a fresh session's, which later runs did not repeat.
    sta::delays_invalid
    puts [format "vt recovery: %d cells moved up, setup wns %.1f ps timed afresh" [dict size $original] [worst_slack -max]]
    return [dict size $original]
}
