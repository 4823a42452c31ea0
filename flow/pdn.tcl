# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid from the M1 rails up to M9. M8 and M9 carry no signals, so they
# run at 5.4 um, which puts straps of both nets over every macro, the PLRU macros included.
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

# Strap the way macros from their M4 pins. The M7 straps take their current straight up
# to M8, because the core M7 at 21.6 um misses most of a 16.7 um wide macro. The core M7
# straps stop at this grid's halo. A halo of 1 um ended them on the core M6 pair under the
# north row, where overlapping partial vias broke the V6 cut spacing, so the halo is 2 um.
define_pdn_grid -name ways -voltage_domains CORE -macro -cells fakeram_256x64 -halo 2.0
add_pdn_stripe -grid ways -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.9
add_pdn_stripe -grid ways -layer M7 -width 0.288 -spacing 0.352 -pitch 5.4 -offset 0.5

# Strap the PLRU macros more densely. Each one draws about 5 mA on a 6 x 17 um
# footprint, five times the current density of a way macro, and the thin M5 and M6
# straps drop too much when that current runs along them to a distant via.
define_pdn_grid -name plru -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {2.0 1.0 2.0 1.0}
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
