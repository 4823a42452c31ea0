# Signal pins of release 1.2

# Draw each pin with the layer and box that it has in release 1.2, so that the chip's wiring at the
# block's edge stays as it is. The list comes from the release 1.2 final DEF. The pins are fixed, so
# that the flow's pin placement leaves them, and placed again after global placement.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set list [open $::env(ITC_PIN_LIST)]
set placed 0
foreach line [split [string trim [read $list]] "\n"] {
    lassign $line name layer_name x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: $name of the list is not a port of the design"
    }
    if {[llength [$bterm getBPins]] != 0} {
        error "pins: $name is already placed"
    }
    set layer [$tech findLayer $layer_name]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
    $pin setPlacementStatus FIRM
    incr placed
}
close $list

# Check that every signal port got its pin
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        error "pins: [$bterm getName] has no pin in the list"
    }
}
puts "pins: $placed signal pins placed as in release 1.2"
