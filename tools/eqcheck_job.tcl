# Equivalence job

lassign $argv job_dir stages netlist registers

# Copy the hints, since the checker refuses linked inputs
file delete -force $job_dir/inputs/stages
file copy $stages $job_dir/inputs/stages

# Keep scan_out as an inner wire, since the reference has no such port
set channel [open $netlist]
set text [read $channel]
close $channel
if {![regsub {(module\s+itc\s*\([^;]*?)\s*scan_out\s*,} $text {\1} text]} {
    regsub {(module\s+itc\s*\([^;]*?),\s*scan_out(\s*\))} $text {\1\2} text
}
regsub {output\s+(\[7:0\]\s+)?scan_out\s*;} $text {wire \1scan_out;} text

# Give spare flops that now hold RTL registers those registers' names, so that the checker pairs them
if {$registers ne ""} {
    set channel [open $registers]
    foreach line [split [string trim [read $channel]] \n] {
        lassign $line spare register
        set pattern "(\\s)[string map {\\ \\\\ $ \\$ . \\. [ \\[ ] \\]} $spare](\\s)"
        if {[regsub -all $pattern $text "\\1\\\\$register \\2" text] != 1} {
            puts "equivalence job: $spare is not one instance of $netlist"
            exit 1
        }
        puts "equivalence job: $spare is named $register"
    }
    close $channel
}
set channel [open $job_dir/inputs/placed.v w]
puts -nonewline $channel $text
close $channel

# Name every library of the netlist
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach file [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
            OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
        lappend libraries "'$lib_dir/asap7sc7p5t_$file'"
    }
}

# Add the way and PLRU masters of the flow variant, release 1.x by default
set way_master fakeram_256x64
if {[info exists ::env(ITC_WAY_MASTER)] && $::env(ITC_WAY_MASTER) ne ""} {
    set way_master $::env(ITC_WAY_MASTER)
}
set plru_master fakeregfile_32x46
if {[info exists ::env(ITC_PLRU_MASTER)] && $::env(ITC_PLRU_MASTER) ne ""} {
    set plru_master $::env(ITC_PLRU_MASTER)
}
foreach master [list $way_master $plru_master] {
    if {![file readable $lib_dir/$master.lib]} {
        puts "equivalence job: no Liberty view $lib_dir/$master.lib of master $master"
        exit 1
    }
    lappend libraries "'$lib_dir/$master.lib'"
}

set channel [open [file join [file dirname [info script]] eqcheck.yaml]]
set job [string map [list @LIBERTY@ [join $libraries {, }]] [read $channel]]
close $channel
set channel [open $job_dir/job.yaml w]
puts -nonewline $channel $job
close $channel
puts "equivalence job: $job_dir/job.yaml, [llength $libraries] libraries"
