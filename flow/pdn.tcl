set input_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/common.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps, M7 straps as the block supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.300
# M6 is the only layer that crosses a macro column west to east, so its straps are sparse
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $::env(PDN_M7_PITCH) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default V6 arrays break the cut spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# macro supply pins are horizontal on M4. Run p7 fed them only from the core's 0.12 um M5
# straps, up to 11 um from an M6 strap, and read 14 to 39 mV of static drop at the macros
# (2.2% to 6.2%, limit 2.5%). Each macro now has its own M5 and M6 straps over its
# footprint, joined to the core's M7 straps that cross it, so that its current leaves M7
# within a few um. M6 straps over a vertex column stay at the core's 10.8 um M7 pitch, which
# keeps the M6 tracks that signals use to cross the column (D8); the 6 um tall descriptor
# macros get a denser M6 pitch, so that each has a pair.
set halo "$::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)"
define_pdn_grid -name macros_short -voltage_domains CORE -macro -cells {fakeram7_64x28} -halo $halo
add_pdn_stripe -grid macros_short -layer M5 -width 0.216 -spacing 0.072 -pitch $::env(PDN_MACRO_M5_PITCH) -offset 0.5
add_pdn_stripe -grid macros_short -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.8
add_pdn_connect -grid macros_short -layers {M4 M5}
add_pdn_connect -grid macros_short -layers {M5 M6}
add_pdn_connect -grid macros_short -layers {M6 M7} -cut_pitch {0.08 0.08}

define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $halo
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch $::env(PDN_MACRO_M5_PITCH) -offset 0.5
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_MACRO_M6_PITCH) -offset 2.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT_DB)
