# Release 1.2 database from the routed DEF

set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] read_layout.tcl]
read_layout $platform $::env(METAL_ROUTED_DEF)
write_db $::env(METAL_RESULTS_DIR)/5_route.odb
puts "metal: wrote $::env(METAL_RESULTS_DIR)/5_route.odb"
