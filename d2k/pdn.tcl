# Power grid of the derivative

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid from the M1 rails up to M9, as in release 1.x. M8 and M9 carry no signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 4.0

# Join the layers. Default via arrays above M6 break the cut spacing rules, so the
# M6 to M7 and M8 to M9 vias get wider cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap the way macros for twice the current density of a 256x64: M5, M6 and M7 at half the
# 1.x pitch, so that each macro has as many vias up to M8 as a 256x64 had.
define_pdn_grid -name ways -voltage_domains CORE -macro -cells $::env(ITC_WAY_MASTER) -halo 2.0
add_pdn_stripe -grid ways -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.45
add_pdn_stripe -grid ways -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid ways -layer M7 -width 0.288 -spacing 0.352 -pitch 2.7 -offset 0.5

# Strap the PLRU macros densely, as in release 1.x
define_pdn_grid -name plru -voltage_domains CORE -macro -cells $::env(ITC_PLRU_MASTER) -halo {2.0 1.0 2.0 1.0}
add_pdn_stripe -grid plru -layer M5 -width 0.12 -spacing 0.072 -pitch 1.62 -offset 0.9
add_pdn_stripe -grid plru -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid plru -layer M7 -width 0.288 -spacing 0.352 -pitch 5.4 -offset 0.5

# Join both macro grids from the macros' M4 pins up to the core's M8
foreach grid {ways plru} {
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
    add_pdn_connect -grid $grid -layers {M7 M8}
}
