# Floorplan and scan check

set def_file $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]

set failures 0
proc report {name passed text} {
    global failures
    if {$passed} {
        puts "check_floorplan: $name: $text: ok"
    } else {
        puts "check_floorplan: $name: $text: FAIL"
        incr failures
    }
}

# Read the flow's settings, following an include of the settings that a variant builds on.
# Only the include form of the variants' files, $(dir $(DESIGN_CONFIG)) and a path, is understood.
proc read_settings {file} {
    global settings
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*include\s+(.+?)\s*$} $line -> path]} {
            set path [string map [list {$(dir $(DESIGN_CONFIG))} "[file dirname $file]/"] $path]
            if {[string first {$(} $path] >= 0 || ![file readable $path]} {
                puts "check_floorplan: settings: cannot follow '[string trim $line]' in $file: FAIL"
                exit 1
            }
            read_settings $path
        } elseif {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*:?=\s*(.*)$} $line -> name value]} {
            dict set settings $name [string trim $value]
        }
    }
    close $channel
}
set settings {}
read_settings $config_file

# Read the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source [file join [file dirname [info script]] memory_masters.tcl]
read_memory_masters check_floorplan $platform
if {[catch {read_def $def_file} message]} {
    puts "check_floorplan: layout: cannot read $def_file with masters $way_master and $plru_master ($message): FAIL"
    exit 1
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core [$block getCoreArea]
puts "check_floorplan: $def_file, die $die_width x $die_height um, stage $stage"

# Sort the instances
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
    if {![string match FILLER* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

if {$stage ne "pins"} {
    # Utilization over the core, macros and taps included
    set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
    set utilization [expr {100.0 * $cell_area / $core_area}]
    if {$stage eq "floorplan"} {
        report utilization [expr {abs($utilization - 54.0) <= 2.0}] [format "%.1f%% of the core (54 +-2)" $utilization]
    } else {
        puts [format "check_floorplan: utilization: %.1f%% of the core after placement" $utilization]
    }

    # Outline
    set aspect [expr {$die_width / $die_height}]
    report aspect [expr {abs($aspect - 1.6) <= 0.02}] [format "width over height %.3f (1.6)" $aspect]
}

# Macro count and orientation. Pins face east in MY and R180, west in R0 and MX, and the
# clock end faces the central band, so the north row is flipped about the x axis.
set macro_side {}
set center_y [expr {$die_height / 2}]
report macros [expr {[llength $macros] == 20}] "[llength $macros] macros (20)"
foreach inst $macros {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set north [expr {([$box yMin] + [$box yMax]) / 2 / $dbu > $center_y}]
    set allowed [expr {$north ? {MX R180} : {R0 MY}}]
    if {[lsearch -exact $allowed $orient] < 0} {
        report orientation 0 "[$inst getName] is $orient, row allows $allowed"
    }
    dict set macro_side $inst [expr {$orient in {MY R180} ? "east" : "west"}]
}

# Every way faces a partner across a pin channel, and every PLRU faces the die centre
set center_x [expr {$die_width / 2}]
set facing_faults 0
foreach inst $macros {
    set box [$inst getBBox]
    set side [dict get $macro_side $inst]
    if {[[$inst getMaster] getName] eq $plru_master} {
        set middle [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
        if {($middle < $center_x) != ($side eq "east")} {
            report orientation 0 "[$inst getName] pins face $side, away from the centre"
            incr facing_faults
        }
        continue
    }
    set partner ""
    foreach other $macros {
        if {$other eq $inst || [[$other getMaster] getName] ne $way_master} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box yMin] != [$box yMin]} {
            continue
        }
        if {$side eq "east"} {
            set gap [expr {([$other_box xMin] - [$box xMax]) / $dbu}]
        } else {
            set gap [expr {([$box xMin] - [$other_box xMax]) / $dbu}]
        }
        if {$gap > 0 && $gap <= 12.0 && [dict get $macro_side $other] ne $side} {
            set partner $other
        }
    }
    if {$partner eq ""} {
        report orientation 0 "[$inst getName] pins face $side with no partner across a channel"
        incr facing_faults
    }
}
report orientation [expr {$facing_faults == 0}] "ways paired across pin channels, PLRU pins toward the centre"

if {$stage ne "pins"} {
    # A hard blockage over each pin channel and a partial one at its mouth
    set channels 0
    set covered 0
    set mouths 0
    foreach inst $macros {
        if {[dict get $macro_side $inst] ne "east" || [[$inst getMaster] getName] ne $way_master} {
            continue
        }
        incr channels
        set box [$inst getBBox]
        set x [expr {[$box xMax] + 2 * $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {[$area xMin] <= $x && $x <= [$area xMax]} {
                if {[$area yMin] <= $y && $y <= [$area yMax] && [$blockage getMaxDensity] == 0 && ![$blockage isSoft]} {
                    incr covered
                }
                set edge [expr {[$box yMin] > [$die yMin] + [$die dy] / 2 ? [$box yMin] : [$box yMax]}]
                if {[$area yMin] <= $edge && $edge <= [$area yMax] && ([$blockage isSoft] || [$blockage getMaxDensity] > 0)} {
                    incr mouths
                }
            }
        }
    }
    report keep-outs [expr {$channels == 8 && $covered >= $channels && $mouths >= $channels}] \
        "$channels channels, $covered blocked, $mouths mouths kept clear"

    # Routing layers
    set signal_layers "[dict get $settings MIN_ROUTING_LAYER]-[dict get $settings MAX_ROUTING_LAYER]"
    report layers [expr {$signal_layers eq "M2-M7"}] "signal layers $signal_layers (M1 rails, M2-M7)"
    set supply_layers {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set layer [$sbox getTechLayer]
                if {$layer ne "NULL"} {
                    dict set supply_layers [$layer getName] 1
                }
            }
        }
    }
    set supply_layers [lsort [dict keys $supply_layers]]
    report layers [expr {"M8" in $supply_layers && "M9" in $supply_layers}] "supply straps on $supply_layers"
}

if {$stage ne "floorplan"} {
    # Pin sides, and the core clock near the south centre
    set wrong {}
    set top_layer 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch -glob -- $name {
            in_* - cmd_* { set expected west }
            out_* { set expected east }
            axi_* { set expected north }
            default { set expected south }
        }
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
            set distances [list $x west [expr {$die_width - $x}] east $y south [expr {$die_height - $y}] north]
            set edge [lindex [lsort -real -stride 2 -index 0 $distances] 1]
            if {$edge ne $expected} {
                lappend wrong "$name on $edge"
            }
            if {$name eq "clk"} {
                report clock [expr {$edge eq "south" && abs($x - $center_x) <= 15.0}] [format "clk at %.1f um on the south edge, centre %.1f" $x $center_x]
            }
            foreach shape [$bpin getBoxes] {
                set level [[$shape getTechLayer] getRoutingLevel]
                set top_layer [expr {max($top_layer, $level)}]
            }
        }
    }
    report pins [expr {[llength $wrong] == 0}] "ports by edge[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 9]" : ""}]"
    report pins [expr {$top_layer <= 7}] "pin layers up to M$top_layer (M7)"
}

# Follow a scan net to the next flop, latch or scan output, through buffers, inverters
# and the AND gates that hold the scan outputs low outside shift
proc next_stage {net depth} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
            return [list flop [[$inst findITerm QN] getNet]]
        }
        if {$pin eq "D" && [string match DLL* $master]} {
            return [list latch [[$inst findITerm Q] getNet]]
        }
    }
    if {$depth < 16} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV|HB|CKINV|AND2x)} [[$inst getMaster] getName]]} {
                set found [next_stage [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
                if {[llength $found]} {
                    return $found
                }
            }
        }
    }
    return {}
}

if {$stage eq "place"} {
    # Trace every scan chain from its scan_in port to its scan_out port
    set stitched 0
    for {set chain 0} {$chain < 8} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set end ""
        while {$length < 100000} {
            lassign [next_stage $net 0] kind net
            if {$kind eq "flop"} {
                incr length
            } elseif {$kind eq "port"} {
                set end $net
                break
            } elseif {$kind ne "latch"} {
                break
            }
        }
        set passed [expr {$end eq "scan_out\[$chain\]" && $length > 0}]
        if {$passed} {
            incr stitched
        }
        report chains $passed "chain $chain: $length flops to [expr {$end eq "" ? "nothing" : $end}]"
    }
    report chains [expr {$stitched == 8}] "$stitched of 8 chains stitched"
}

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
