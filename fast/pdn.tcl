# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The 1.0 grid, strengthened below M9 where the 1.0 layout at 1290.24 MHz
# dropped most: the INL tables and the east strip. M9 is unchanged, because
# its straps are the abstract's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7

# EAST RISERS
# A second M7 pair midway between the 1.0 risers, from half a pitch west of
# the INL tables to the east edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set inl_west $core_east
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeram7_64x28"} {
    set inl_west [expr {min($inl_west, [[$inst getBBox] xMin] / double($dbu))}]
  }
}
set riser_offset 8.1
while {$core_west + $riser_offset + 10.8 < $inl_west} {
  set riser_offset [expr {$riser_offset + 10.8}]
}
set riser_count [expr {int(($core_east - $core_west - $riser_offset - 1.632) / 10.8) + 1}]
puts "extra M7 risers: $riser_count pairs from x = [expr {$core_west + $riser_offset}] um"
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset $riser_offset -number_of_straps $riser_count

# M8 carries no signals, so its straps stand at 7.2 um instead of 10.8 um. The
# M9 pins reach as far as the outermost M8 strap of their net, so the offset
# keeps 1.0's outermost straps: VSS at 104.76 um, and no VDD strap above the
# core.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 1.8
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 5.4

# Via arrays above M6 need wider cut pitches than pdngen chooses: at its own
# pitch the V6 cuts break the spacing rule and the V8 arrays break the GDS.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRIDS
# The SRAM supply pins run east-west on M4 and are joined by the M5 straps
# that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {1.08 1.08 1.08 1.08} -cells {fakeram7_256x32}
add_pdn_connect -grid sram -layers {M4 M5}

# The INL tables draw the most current per area, so they also get M6 straps
# at a quarter of the core pitch.
define_pdn_grid -name inl -voltage_domains CORE -macro -cells {fakeram7_64x28} -grid_over_boundary \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid inl -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.3
add_pdn_connect -grid inl -layers {M4 M5}
add_pdn_connect -grid inl -layers {M5 M6}
add_pdn_connect -grid inl -layers {M6 M7} -cut_pitch {0.078 0.078}

source [file join [file dirname [info script]] .. flow layer_rc.tcl]
