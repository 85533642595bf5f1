source flow/setup.tcl
load_stage $::env(PREVIOUS_DB)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 PITCH
# The M7 pairs spread evenly from 2 um inside the west edge to 2 um inside the east edge, at most 10.8 um apart and
# on the M7 track pitch, so that the banks flush with the east edge have straps over them as well.
set core [[ord::get_db_block] getCoreArea]
set core_width [expr {double([$core xMax] - [$core xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set strap_span [expr {$core_width - 2 * 2.0 - 3 * 0.544}]
set strap_pitch [expr {0.064 * floor($strap_span / ceil($strap_span / 10.8) / 0.064)}]
puts "M7 strap pitch $strap_pitch um over a core $core_width um wide"

# CORE GRID
# M1 and M2 rails, M5 and M6 straps, and M7 straps that are the block's supply pins. M8 and M9 belong to the top.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays stand 34 nm apart, below the deck's 45 nm cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# MACRO GRID
# Each bank draws its current through the M4 supply pins that run across it. M5 straps at a quarter of the core
# pitch pick them up, so that no point of a pin is more than about a micron from a strap.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_DB)
