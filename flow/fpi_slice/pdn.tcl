add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 columns and M6 straps brought out as pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The offset puts a column pair just inside the west end of each strip and of the
# logic rows, which keeps every rail within 2.7 um of a column. At 1.5 a strip's
# rails ran up to 5 um to their only pair, and a clock buffer there dropped 1.1%.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.5
# M6 is kept sparse, because the far pair's buses cross the near pair on it. The
# pitch is fitted so that the outer pairs lie a micron inside the core's edges.
set core_box [[ord::get_db_block] getCoreArea]
set core_span [expr {[$core_box dy] / double([[ord::get_db_block] getDbUnitsPerMicron]) - 2.0 - 0.672}]
set m6_pitch [expr {$core_span / round($core_span / 10.8)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# banks: M4 supply bars joined by the M5 columns above them
define_pdn_grid -name banks -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid banks -layers {M4 M5}
