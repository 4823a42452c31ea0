# itc synthesis

lassign $argv out_dir miss_depth
set sources [lrange $argv 2 end]

set_thread_count 8

# Read the slow corner, RVT first and macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# Memory masters of the flow variant, release 1.x by default
set way_master fakeram_256x64
if {[info exists ::env(ITC_WAY_MASTER)] && $::env(ITC_WAY_MASTER) ne ""} {
    set way_master $::env(ITC_WAY_MASTER)
}
set plru_master fakeregfile_32x46
if {[info exists ::env(ITC_PLRU_MASTER)] && $::env(ITC_PLRU_MASTER) ne ""} {
    set plru_master $::env(ITC_PLRU_MASTER)
}
read_liberty [list $lib_dir/$way_master.lib $lib_dir/$plru_master.lib]

# Bar cells without a scan twin, async and falling-edge flops, latches and the thin cells
# that crowd the router. Scan flops and lockup latches are put in after the floorplan.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
if {$miss_depth ne ""} {
    set parameters [list -parameter MISS_DEPTH=$miss_depth]
}
read_rtl -top itc {*}$parameters {*}$sources

read_sdc -read_dir /opt/signoff $::env(ITC_SDC)

# Gate the clock of the ungated units' enabled registers: ingress and egress queues, the
# output register, the bank request registers and the command register. Their test enable
# is tied to scan_en after the floorplan.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 \
    {u_ingress.* u_egress.queue_* u_egress.merged_* u_egress.drop_* u_egress.out_* g_bank*.u_bank.request_* u_cmd.command*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

synthesize -stages $out_dir/stages

report_results
report_cell_usage -flat
report_checks -path_count 10

write_netlist $out_dir/itc.v
write_hints $out_dir/hints
