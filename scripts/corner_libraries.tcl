# Cells and macros of one corner

# Read the RVT, LVT and SLVT cells of the corner named by corner_tag, and the macros' typical view
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
        regexp {^(\w+)_(\d+)\.(.*)$} $group -> kind date suffix
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_${corner_tag}_nldm_$date.$suffix
    }
}
foreach macro {fakeram_256x64 fakeregfile_32x46} {
    read_lef $platform/lef/$macro.lef
    read_liberty $platform/lib/NLDM/$macro.lib
}
