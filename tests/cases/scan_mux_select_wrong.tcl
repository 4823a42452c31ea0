# Gate-built scan mux with scan_en on both products

# Take the first scan flop and its nets
set db [ord::get_db]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        set next_flop $inst
        break
    }
}
set chain_net [[$next_flop findITerm SI] getNet]
set enable_net [[$next_flop findITerm SE] getNet]
set clock_net [[$next_flop findITerm CLK] getNet]
set function_net [[$next_flop findITerm D] getNet]

# Add a flop and an AO22 ahead of it in the chain
set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] scan_mux_flop]
set gate [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_R] scan_mux_gate]
set mux_net [odb::dbNet_create $block scan_mux_d]
set flop_net [odb::dbNet_create $block scan_mux_qn]

# Select the functional product with scan_en where its inverse belongs
[$next_flop findITerm SI] disconnect
[$gate findITerm A1] connect $chain_net
[$gate findITerm A2] connect $enable_net
[$gate findITerm B1] connect $enable_net
[$gate findITerm B2] connect $function_net
[$gate findITerm Y] connect $mux_net
[$flop findITerm D] connect $mux_net
[$flop findITerm CLK] connect $clock_net
[$flop findITerm QN] connect $flop_net
[$next_flop findITerm SI] connect $flop_net
puts "scan_shift: chains: [$gate getName] on [$chain_net getName] ahead of [$next_flop getName]"
