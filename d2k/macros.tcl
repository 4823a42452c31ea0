# Macro rows, with the memories of the flow variant

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Place a macro and pull it back into the core if the snap of its pins to the tracks pushed
# it over an edge. Each retry steps back further than the overshoot, because the snap undoes
# a move smaller than half its pitch.
proc place_inside {inst x y orient} {
    set block [$inst getBlock]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set core_left [expr {[$core xMin] / $dbu}]
    set core_right [expr {[$core xMax] / $dbu}]
    set core_bottom [expr {[$core yMin] / $dbu}]
    set core_top [expr {[$core yMax] / $dbu}]
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        set box [$inst getBBox]
        set over_top [expr {[$box yMax] / $dbu - $core_top}]
        set under_bottom [expr {$core_bottom - [$box yMin] / $dbu}]
        set over_right [expr {[$box xMax] / $dbu - $core_right}]
        set under_left [expr {$core_left - [$box xMin] / $dbu}]
        if {max($over_top, $under_bottom, $over_right, $under_left) <= 0} {
            break
        }
        set margin [expr {0.05 * ($attempt + 1)}]
        if {$over_top > 0} {
            set y [expr {$y - $over_top - $margin}]
        } elseif {$under_bottom > 0} {
            set y [expr {$y + $under_bottom + $margin}]
        }
        if {$over_right > 0} {
            set x [expr {$x - $over_right - $margin}]
        } elseif {$under_left > 0} {
            set x [expr {$x + $under_left + $margin}]
        }
    }
    $inst setPlacementStatus FIRM
}

# Find the macros by master and bank
set ways {}
set plrus {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $::env(ITC_WAY_MASTER)} {
        if {![regexp {bank\\?\[(\d)\\?\].*way\\?\[(\d)} $name -> bank way]} {
            error "cannot read bank and way from $name"
        }
        dict set ways $bank $way $inst
    } elseif {$master eq $::env(ITC_PLRU_MASTER)} {
        if {![regexp {bank\\?\[(\d)} $name -> bank]} {
            error "cannot read bank from $name"
        }
        dict set plrus $bank $inst
    }
}
if {[dict size $ways] != 4 || [dict size $plrus] != 4} {
    error "expected 16 way and 4 PLRU macros"
}

set way_master [[dict get $ways 0 0] getMaster]
set plru_master [[dict get $plrus 0] getMaster]
set way_width [expr {[$way_master getWidth] / double($dbu)}]
set way_height [expr {[$way_master getHeight] / double($dbu)}]
set plru_width [expr {[$plru_master getWidth] / double($dbu)}]
set plru_height [expr {[$plru_master getHeight] / double($dbu)}]

# Pin channel between two facing ways, and the gap where backs meet
set channel 10.0
set back_gap 1.08

# Offsets of ways 0 to 3 and the PLRU from the outer end of a row, and whether
# their pins face east when the row runs from the west edge
set offsets [list \
    0.0 \
    [expr {$way_width + $channel}] \
    [expr {2 * $way_width + $channel + $back_gap}] \
    [expr {3 * $way_width + 2 * $channel + $back_gap}] \
    [expr {4 * $way_width + 2 * $channel + 2 * $back_gap}]]
set pins_east {1 0 1 0 1}

# Banks 0 and 1 stand on the north edge, flipped so that the clock end of each way
# faces the central band, and banks 2 and 3 on the south edge. Banks 1 and 3 mirror
# banks 0 and 2 about the vertical centre line.
set row_edge {0 north 1 north 2 south 3 south}
set row_side {0 west 1 east 2 west 3 east}
set orient_north {east R180 west MX}
set orient_south {east MY west R0}

foreach bank {0 1 2 3} {
    set edge [dict get $row_edge $bank]
    set side [dict get $row_side $bank]
    for {set slot 0} {$slot < 5} {incr slot} {
        if {$slot < 4} {
            set inst [dict get $ways $bank $slot]
            set width $way_width
            set height $way_height
        } else {
            set inst [dict get $plrus $bank]
            set width $plru_width
            set height $plru_height
        }
        set offset [lindex $offsets $slot]
        set facing [expr {[lindex $pins_east $slot] ? "east" : "west"}]
        if {$side eq "west"} {
            set x [expr {$core_left + $offset}]
        } else {
            set x [expr {$core_right - $offset - $width}]
            set facing [expr {$facing eq "east" ? "west" : "east"}]
        }

        # Keep the short PLRU macro against the central band
        if {$edge eq "north"} {
            set y [expr {$core_top - $way_height}]
            set orient [dict get $orient_north $facing]
        } else {
            set y [expr {$core_bottom + $way_height - $height}]
            set orient [dict get $orient_south $facing]
        }

        place_inside $inst $x $y $orient
    }
}

# Block the pin channels between facing ways, and keep logic out of their mouths. The
# mouth blockages are soft, because the taps and end caps in those rows are fixed cells,
# which detailed placement refuses under a hard or partial blockage.
set mouth_depth 6.0
set north_bottom [expr {$core_top - $way_height}]
set south_top [expr {$core_bottom + $way_height}]
foreach side {west east} {
    foreach first {0 2} {
        set left [expr {$core_left + [lindex $offsets $first] + $way_width}]
        set right [expr {$left + $channel}]
        if {$side eq "east"} {
            set right [expr {$core_right - [lindex $offsets $first] - $way_width}]
            set left [expr {$right - $channel}]
        }
        create_blockage -region [list $left $north_bottom $right $core_top]
        create_blockage -region [list $left $core_bottom $right $south_top]
        create_blockage -region [list $left [expr {$north_bottom - $mouth_depth}] $right $north_bottom] -soft
        create_blockage -region [list $left $south_top $right [expr {$south_top + $mouth_depth}]] -soft
    }
}
