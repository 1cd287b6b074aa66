# rdo_lane power grid

source [file join [file dirname [info script]] .. common.tcl]
load_stage floorplan

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2, straps on M5 and M6, pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 repeats every 1.08 um: at 2.16 um a row ending at an SRAM's keep-out left a clock buffer 1.55 um of M1 and M2
# rail from its nearest VDD via stack, and with 50 uA through that rail and stack the lane's drop reached 0.518% VDD
# against 0.5% at that one spot, 0.33% elsewhere (run 33, clkbuf_leaf_239_clk_split_11 beside a snapshot SRAM).
# M5 carried 7.7% of its routing resources in the same run's global route.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.50
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Connect the SRAM rails on M4 to the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_stage pdn
