rtl/itc_sync.v
rtl/itc_clock_gate.v
rtl/itc_ecc_encode.v
rtl/itc_ecc_check.v
rtl/itc_ecc_correct.v
rtl/itc_way_ram.v
rtl/itc_plru_ram.v
rtl/itc_bank.v
rtl/itc_ingress.v
rtl/itc_miss.v
rtl/itc_cmd.v
rtl/itc_egress.v
rtl/itc_regs.v
rtl/itc.v
