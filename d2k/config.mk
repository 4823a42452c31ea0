# itc layout settings, release 3.0 (2,048-entry derivative)

# Release 1.x's settings, with the changes below
include $(dir $(DESIGN_CONFIG))../flow/config.mk

# Memories of the derivative, which the layout scripts and checks take from here
export ITC_WAY_MASTER = fakeram7_128x64
export ITC_PLRU_MASTER = fakeregfile_32x46
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(ITC_WAY_MASTER).lef $(PLATFORM_DIR)/lef/$(ITC_PLRU_MASTER).lef
export ADDITIONAL_LIBS = $(LIB_DIR)/$(ITC_WAY_MASTER).lib $(LIB_DIR)/$(ITC_PLRU_MASTER).lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_MACRO_LIBS = $(WORK_HOME)/macro_views/$(ITC_WAY_MASTER)_fast.lib \
	$(WORK_HOME)/macro_views/$(ITC_PLRU_MASTER)_fast.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)

# Constraints
export SDC_FILE = $(ITC_ROOT)/constraints/itc_2k_func.sdc
export ITC_SDC = $(SDC_FILE)
export ITC_SHIFT_SDC = $(ITC_ROOT)/constraints/itc_2k_shift.sdc

# Floorplan. The first synthesis gives 7,745 um2 of standard cells and 11,291 flops, to which the scan swap
# adds 824 um2 and the taps about 100 um2. With 6,187 um2 of macros the core needs about 27,500 um2 at 54%.
# A core of 210.384 x 130.68 um (3,896 sites by 484 rows) and the 1.08 um margin give a die of
# 212.544 x 132.84 um (28,234 um2), 1.6 to 1.
export DIE_AREA = 0 0 212.544 132.84
export CORE_AREA = 1.08 1.08 211.464 131.76
export MACRO_PLACEMENT_TCL = $(ITC_ROOT)/d2k/macros.tcl

# Pins on their edges, placed by the flow
export IO_CONSTRAINTS = $(ITC_ROOT)/d2k/pins.tcl
export PRE_IO_PLACEMENT_TCL =

# Power grid for the way memories' current density
export PDN_TCL = $(ITC_ROOT)/d2k/pdn.tcl

# Port registers at their own edges during global placement, then spares
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ITC_ROOT)/g1000/place_start.tcl
export POST_GLOBAL_PLACE_TCL = $(ITC_ROOT)/g1000/place_end.tcl

# Clock tree repair, with the register port's held words delayed in scan shift and the running buffers
# grown back above late registers
export POST_CTS_TCL = $(ITC_ROOT)/d2k/post_cts.tcl
