# Layout reading for the release 1.2 scripts

# Read the technology, the cells of every threshold, the macros and a DEF
proc read_layout {platform def} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    read_lef $platform/lef/fakeregfile_32x46.lef
    read_def $def
}
