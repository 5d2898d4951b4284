# Supply grid

source [file join [file dirname [info script]] floorplan.tcl]

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the M9 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and lower straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps in every second gap between the reserved groups, centred in the gap
set m7_width 0.544
set m7_spacing 1.2
set m7_pitch [expr {2 * $::floorplan::m7_group_pitch}]
set gap [expr {$::floorplan::m7_group_pitch - $::floorplan::m7_group_width}]
set first_strap [expr {$::floorplan::die_x0 + $::floorplan::m7_group_width + ($gap - 2 * $m7_width - $m7_spacing) / 2.0}]
set m7_offset [expr {fmod($first_strap - $::floorplan::core_x0 + $m7_pitch, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

# Upper straps
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0

# Vias. M6 to M7 and M8 to M9 take wider cut pitches, since the default arrays break the deck's via spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs join through their own M5 straps over the M4 rails
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::floorplan::macro_master -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
