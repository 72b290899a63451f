# Power grid of prach_engine
source [file dirname [info script]]/lib.tcl

read_db $build_dir/1_floorplan.odb

# Supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
#
# M1 and M2 rails, M5 and M6 straps at the platform pitch, M7 straps at the
# same 5.4 um pitch, and M8 and M9 straps that are the block's supply pins.
# M8 and M9 carry no signals, so their straps are as wide as the rules allow
# (2 um) and a VDD and VSS pair comes every 6.48 um, on the 0.08 um tracks.
# Each rail is fed by bumps 50 um apart, and in run R1's grid (1.6 um straps
# every 21.6 um) the spread from a bump along M9 and M8 gave most of the
# drop.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.92 -spacing 1.32 -pitch 6.48 -offset 0.96
add_pdn_stripe -grid core -layer M9 -width 1.92 -spacing 1.32 -pitch 6.48 -offset 0.96
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen puts V6 cuts 34 nm apart and V8 cuts too close for the layout
# streamer, so both connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
#
# The macros' supply pins are M4 bars across their full width. The core M5
# and M6 straps run over them and take the M4 bars from above.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_stage 2_pdn
