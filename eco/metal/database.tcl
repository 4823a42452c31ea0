# Release 1.2 database from the routed DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(METAL_ROUTED_DEF)
write_db $::env(METAL_RESULTS_DIR)/5_route.odb
puts "metal: wrote $::env(METAL_RESULTS_DIR)/5_route.odb"
