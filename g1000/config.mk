# itc layout settings, release 2.0 (1 GHz grade)

# Release 1.2's settings, with the changes below
include $(dir $(DESIGN_CONFIG))../flow/config.mk

# Constraints at 1,000 ps
export SDC_FILE = $(ITC_ROOT)/constraints/itc_g1000_func.sdc
export ITC_SHIFT_SDC = $(ITC_ROOT)/constraints/itc_g1000_shift.sdc

# Pins as in release 1.2, drawn and fixed at the floorplan, so that the flow's pin placement leaves them
export FOOTPRINT_TCL = $(ITC_ROOT)/g1000/pins.tcl
export IO_CONSTRAINTS =
export PRE_IO_PLACEMENT_TCL =

# Port registers at their own edges during global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ITC_ROOT)/g1000/place_start.tcl
export POST_GLOBAL_PLACE_TCL = $(ITC_ROOT)/g1000/place_end.tcl

# Clock tree repair, with the register port's held words delayed in scan shift
export POST_CTS_TCL = $(ITC_ROOT)/g1000/post_cts.tcl
