# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 as in the cell rows, then M7 risers
# up to the main mesh on M8 and M9, which carries the block's supply pins.
# M7 to M9 stand at 10.8 um. At 21.6 um the M7 straps between M8 crossings and
# the M6 straps between M7 risers held most of the drop (29 mV at 1.2 GHz).
# M8 and M9 carry no signals and take the layers' widest strap (2 um), which
# took the worst drop at the INL tables from 2.82% to 2.77% of VDD.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 5.4

# Via arrays above M6 need wider cut pitches than pdngen chooses: at its own
# pitch the V6 cuts break the spacing rule and the V8 arrays break the GDS.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# The SRAM supply pins run east-west on M4 and are joined by the M5 straps
# that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {1.08 1.08 1.08 1.08} -cells {fakeram7_256x32 fakeram7_64x28}
add_pdn_connect -grid sram -layers {M4 M5}

source [file join [file dirname [info script]] layer_rc.tcl]
