# itc layout settings

export ITC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export DESIGN_NAME = itc
export DESIGN_NICKNAME = itc
export PLATFORM = asap7

# Synthesis hand-off
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(ITC_ROOT)/constraints/itc_func.sdc
export ITC_SDC = $(SDC_FILE)
export ITC_SHIFT_SDC = $(ITC_ROOT)/constraints/itc_shift.sdc
export ITC_SCAN_EN_FREE = 1

# Libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_32x46.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The macros have one typical view. The timer refuses a second library of the same name,
# so the fast corner reads copies renamed with a _fast suffix, made under build/.
export FAST_MACRO_LIBS = $(WORK_HOME)/macro_views/fakeram_256x64_fast.lib \
	$(WORK_HOME)/macro_views/fakeregfile_32x46_fast.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)

# Keep out flops without a scan twin, async and falling-edge flops, latches and the thin
# cells. The platform assigns this list after the design's settings, so only an override
# holds. The HB delay cells stay barred here, because the resizer otherwise takes them as
# its smallest buffer for ports and slew repair. Hold repair frees them after the clock tree.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Floorplan. Synthesis at MISS_DEPTH 24 gives 7,490 um2 of standard cells. Scan adds 0.073 um2
# to each of its 10,855 flops (791 um2) and the taps about 140 um2, so with 11,644 um2 of macros
# the core needs about 37,160 um2 at 54% utilization. A core of 244.512 x 152.01 um (4,528 sites
# by 563 rows, 37,168 um2) gives 54.0%, and a margin of 1.08 um a die of 246.672 x 154.17 um,
# 1.6 to 1.
export DIE_AREA = 0 0 246.672 154.17
export CORE_AREA = 1.08 1.08 245.592 153.09
export MACRO_PLACEMENT_TCL = $(ITC_ROOT)/flow/macros.tcl
# The horizontal halo is half a pin channel, so that no row runs through a channel
export MACRO_ROWS_HALO_X = 5
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(ITC_ROOT)/flow/scan_swap.tcl

# Pins
export IO_CONSTRAINTS = $(ITC_ROOT)/flow/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(ITC_ROOT)/flow/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# Power grid
export PDN_TCL = $(ITC_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(ITC_ROOT)/flow/floorplan_def.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ITC_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(ITC_ROOT)/flow/place_report.tcl

# Wire parasitics, with clock wires on M5 and resistance on M8 and M9. The flow reads
# LAYER_PARASITICS_FILE in place of the platform's setRC.tcl at every stage.
export LAYER_PARASITICS_FILE = $(ITC_ROOT)/flow/rc.tcl

# Clock tree and repair
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(ITC_ROOT)/flow/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ITC_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# Routing
export POST_GLOBAL_ROUTE_TCL = $(ITC_ROOT)/flow/global_route_report.tcl
export POST_FILLCELL_TCL = $(ITC_ROOT)/flow/route_def.tcl

# Final views. The fake macros have no layout.
export POST_FINAL_REPORT_TCL = $(ITC_ROOT)/flow/final_timing.tcl
export GDS_ALLOW_EMPTY = fake.*

# Runs
export NUM_CORES = 8
export OR_SEED = 1
export SKIP_REPORT_METRICS = 0
