# Edge regions off, spares, placement reports

# Release the registers from their regions. Detailed placement, the clock tree and repair then
# work as in release 1.2, from the places that global placement gave them.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    if {[string match itc_* [$region getName]]} {
        foreach inst [$region getRegionInsts] {
            $region removeInst $inst
        }
        odb::dbRegion_destroy $region
    }
}
puts "regions: removed after global placement"

# Mark the signal pins placed, as release 1.2 has them
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        if {[$pin getPlacementStatus] eq "FIRM" && [$bterm getSigType] ni {POWER GROUND}} {
            $pin setPlacementStatus PLACED
        }
    }
}

source $::env(ITC_ROOT)/g1000/spares.tcl
source $::env(ITC_ROOT)/flow/place_report.tcl
