# Edge regions, first placement and scan chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]
set middle [expr {($core_bottom + $core_top) / 2}]

# Find the band between the macro rows and the gaps between the PLRU macros
set band_bottom $core_bottom
set band_top $core_top
set plru_left {}
set plru_right {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < $middle} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
        set band_top [expr {min($band_top, [$box yMin])}]
    }
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        if {([$box xMin] + [$box xMax]) / 2 < ($core_left + $core_right) / 2} {
            lappend plru_left [$box xMax]
        } else {
            lappend plru_right [$box xMin]
        }
    }
}
set gap_left [tcl::mathfunc::max {*}$plru_left]
set gap_right [tcl::mathfunc::min {*}$plru_right]

# Keep each port's registers in a strip at its own edge. The registers alone join a region, and the logic
# between them and their pins follows them, so that the long wires fall between registers. The placer keeps
# other cells out of a region, so the strips are narrow: the AXI4 and register port strips lie at the outer
# end of the gaps between the PLRU macros.
set depth [expr {int(8.0 * $dbu)}]
set regions [dict create \
    west [list $core_left $band_bottom [expr {$core_left + $depth}] $band_top \
        {u_ingress.* u_cmd.command* u_cmd.cmd_*}] \
    east [list [expr {$core_right - $depth}] $band_bottom $core_right $band_top \
        {u_egress.out_* u_egress.queue_* u_egress.leave_output*}] \
    north [list $gap_left [expr {$core_top - $depth}] $gap_right $core_top \
        {u_miss.axi_* u_miss.read_response_* u_miss.write_response_* u_miss.read_address_held* \
         u_miss.write_address_held* u_miss.write_data_*}] \
    south [list $gap_left $core_bottom $gap_right [expr {$core_bottom + $depth}] \
        {u_regs.held_* u_regs.mgmt_* u_regs.acknowledge_age* u_regs.u_acknowledge_sync.* \
         u_regs.u_mgmt_reset_sync.*}]]

dict for {name spec} $regions {
    lassign $spec x1 y1 x2 y2 patterns
    set region [odb::dbRegion_create $block itc_$name]
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set members 0
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(SDF|DFF|ICG|DLL)} [$master getName]]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $region addInst $inst
                incr members
                set area [expr {$area + [$master getWidth] * [$master getHeight]}]
                break
            }
        }
    }
    if {$members == 0} {
        error "regions: no register matches the $name region"
    }
    set region_area [expr {double($x2 - $x1) * ($y2 - $y1)}]
    puts [format "regions: %s, %d registers, %.0f um2 of %.0f um2 (%.1f%%)" $name $members \
        [expr {$area / double($dbu * $dbu)}] [expr {$region_area / ($dbu * $dbu)}] [expr {100.0 * $area / $region_area}]]
}

# Place once without the pins' pull, as the flow does before it places pins, so that the chains
# can be stitched by location. The flow skips its own such step, since every pin is already placed.
global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

source $::env(ITC_ROOT)/flow/scan_stitch.tcl
