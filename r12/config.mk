# itc layout settings, release 1.2 laid out anew

# Release 2.0's settings, with the changes below
include $(dir $(DESIGN_CONFIG))../g1000/config.mk

# Constraints at 850 MHz
export SDC_FILE = $(ITC_ROOT)/constraints/itc_func.sdc
export ITC_SHIFT_SDC = $(ITC_ROOT)/constraints/itc_shift.sdc

# Clock tree repair as in release 2.0, then the running tree brought back to the banks
export POST_CTS_TCL = $(ITC_ROOT)/r12/post_cts.tcl
