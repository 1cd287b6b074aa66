# Global placement and scan stitching

source [file join [file dirname [info script]] common.tcl]
load_stage pdn
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Give every tie load its own tie cell
foreach {cell port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# Place timing driven, with two sites of padding for later repair
set_placement_padding -global -left 2 -right 2
global_placement -timing_driven -density $place_density

# Stitch the chains by location
source $flow_dir/scan_stitch.tcl

# Connect the supply pins of the cells that placement added
global_connect

save_stage global_place
