# Cells and macros of one corner

# Read the RVT, LVT and SLVT cells of the corner named by corner_tag, and the typical view of the
# way and PLRU masters that memory_masters.tcl names
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
        regexp {^(\w+)_(\d+)\.(.*)$} $group -> kind date suffix
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_${corner_tag}_nldm_$date.$suffix
    }
}
source [file join [file dirname [info script]] memory_masters.tcl]
read_memory_masters corner_libraries $platform 1
