# daisy_rdo power grid

source [file join [file dirname [info script]] .. common.tcl]
load_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2 and straps on M5 and M6 in the top's own area
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# Put minimum-width M7 straps on the first two tracks of a group of three, clear of the reserved third
# pdngen measures the offset from the core edge to the first strap's center, and the tracks start at the die origin.
set m7_width 0.032
set m7_strap_pitch [expr {24 * 3 * $m7_pitch}]
set core_x1 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set first_track [expr {$m7_offset + ceil(($core_x1 - $m7_offset) / (3 * $m7_pitch)) * 3 * $m7_pitch}]
set m7_strap_offset [expr {$first_track - $core_x1}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch - $m7_width}] \
  -pitch $m7_strap_pitch -offset $m7_strap_offset

# Cover the whole die with M8 and M9 straps, fed from M9
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 20.0 -offset 4.0

# Connect the layers, with cut pitches that meet the via spacing rules above M6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Connect the lanes' M6 pins and the SRAMs' M4 rails
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

save_stage pdn
