# Layout settings of the 1 GHz timing study: release 1.2's floorplan and flow, with the 1,000 ps constraints

include $(dir $(DESIGN_CONFIG))../flow/config.mk

export SDC_FILE = $(ITC_ROOT)/constraints/itc_g1000_func.sdc
export ITC_SHIFT_SDC = $(ITC_ROOT)/constraints/itc_g1000_shift.sdc
