# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M7 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch $::env(PDN_M7_PITCH) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts of the default array stand 34 nm apart, against 45 nm in the sign-off deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM GRID
# M5 straps over each SRAM reach its M4 supply pins and join the core grid's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
# V6 cuts of the default array stand 34 nm apart, against 45 nm in the sign-off deck.
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
