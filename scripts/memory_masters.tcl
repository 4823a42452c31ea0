# Memory masters of the flow variant

# Take the way and PLRU masters from the environment, release 1.x by default
set way_master fakeram_256x64
if {[info exists ::env(ITC_WAY_MASTER)] && $::env(ITC_WAY_MASTER) ne ""} {
    set way_master $::env(ITC_WAY_MASTER)
}
set plru_master fakeregfile_32x46
if {[info exists ::env(ITC_PLRU_MASTER)] && $::env(ITC_PLRU_MASTER) ne ""} {
    set plru_master $::env(ITC_PLRU_MASTER)
}

# Read the abstract of each master, and its typical view when asked. A master without its
# files raises an error rather than calling exit, which returns 0 when the tool runs with -gui.
proc read_memory_masters {tag platform {liberty 0}} {
    global way_master plru_master
    foreach master [list $way_master $plru_master] {
        set lef_file $platform/lef/$master.lef
        set lib_file $platform/lib/NLDM/$master.lib
        foreach file [expr {$liberty ? [list $lef_file $lib_file] : [list $lef_file]}] {
            if {![file readable $file]} {
                puts "$tag: masters: no view $file of master $master: FAIL"
                error "master $master has no view $file"
            }
        }
        read_lef $lef_file
        if {$liberty} {
            read_liberty $lib_file
        }
    }
}
