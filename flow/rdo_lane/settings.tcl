# rdo_lane physical settings

# Views
# Slew limit on the timing views' data inputs, in ps (flow/views.tcl): the views' setup and hold values are
# single numbers taken with a BUFx2 at each port, and the lane's first cells behind its ports are delay cells,
# whose delay grows with the input slew.
set view_input_max_transition 100
set view_clock_pins {clk}
set sram_masters {fakeregfile_128x64}
set sram_clock_pins {wclk rclk}
set macro_libs [list $platform_dir/lib/NLDM/fakeregfile_128x64.lib]

# Floorplan
set target_utilization 0.54
set core_height 40.5
set core_margin 1.08
set macro_halo 1.08
set sram_channel 6.48
# Width of the logic strip between the SRAM row and the east pins, in um. At 17.28 the strip held its 529 port
# registers at 76% cell density, and global route overflowed at its north end, where the buses turn west over the
# SRAM row; at 25.92 the same netlist routed with no overflow (run 15).
set east_logic_width 25.92

# Pins
set west_pins {se_valid se_ready se_data[*] rate_valid rate_value[*]}
set east_pins {clk rst_n scan_en scan_in[*] scan_out[*] fork_valid fork_addr[*] fork_data[*] cmd_done
  commit_valid commit_addr[*] commit_data[*] lane_idle nbr_req_valid nbr_req_ready nbr_req_data[*]
  nbr_rsp_valid nbr_rsp_data[*] cu_record[*] bin_costed}
set pin_sides [list west $west_pins east $east_pins]
# Clear length at each end of a pin column, in um
set pin_inset 1.5

# Routing
# Routing blockages keep the abstract's pin cutouts free of the lane's own wires (flow/common.tcl,
# keep_pin_cutouts_clear): the top's 4 shorts and its V4 spacing marker in run 16 stood where the cutouts end.
set pin_cutout_keepout 1
# The router cannot clear the spacing that it reads between each pin and its blockages, which counts them as
# wide metal (0.072 um on M4): 416 such markers, and no others, stayed from the fifth iteration on (run 21).
# Those blockages are not drawn, so the router stops after 12 iterations rather than 64.
set droute_end_iter 12
set min_routing_layer M2
set max_routing_layer M6
set supply_pin_layer M6
set min_clock_layer M4
set max_clock_layer M6

# Scan
set scan_chains 2
# The chains are stitched again by clock leaf once the tree is built (flow/scan_restitch.tcl, in flow/cts_repair.tcl).
# Stitched by location at global placement, only 536 of the 4,902 shift paths of run 42 joined two flip-flops on one
# leaf, and 1,128 of the others took delay cells. Stitched again on run 42's tree, 4,360 lay inside a leaf, and the
# repair after the tree put 281 hold buffers where run 42's put 1,034 (trial run 45).
set scan_restitch_by_leaf 1
# The scan enable's buffer tree, built at placement from the scan cells' positions (flow/fanout_tree.tcl): one buffer
# for up to this many scan inputs, level by level. Global placement's repair left the net 361 buffers in run 42's
# final lane, 220 of them BUFx16f (101.8 um2); on run 42's placement this tree took 272 (27.8 um2), and with both
# changes the lane stood at 57.0% at global route against run 42's 59.1% (trial run 46).
set scan_enable_tree_cell BUFx4_ASAP7_75t_R
set scan_enable_tree_loads 24

# Placement
set place_density 0.64

# Clock tree
set clock_buffer BUFx12_ASAP7_75t_L
# Flip-flops per leaf and leaf diameter in um
# At 12 and 25 um a leaf of 14 sinks, 27 um across the SRAM row, reached 66.8 ps of clock-pin slew at TT (run 18,
# limit 60 ps); 10 and 18 um keep every leaf's load and wire below that.
set cts_cluster_size 10
set cts_cluster_diameter 18
# Largest half perimeter of a leaf's registers in um, above which the leaf is split (flow/clock_leaves.tcl): the
# lane rebuilt from a clean checkout at the commit of run 30 read 61.8 ps of clock-pin slew at TT on one pin.
set cts_leaf_max_span 20
# Leaf buffers of their own size (flow/cts.tcl): the tree's 631 BUFx12 took 147 um2 in run 44, and BUFx4 leaves
# take the lane from 57.0% to 56.3% at global route (trial run 49 on run 48's placement). Their port paths read
# 45 ps short at SS in trial run 47 only because the SDC was read before the parasitics (flow/common.tcl).
set cts_leaf_buffer BUFx4_ASAP7_75t_R
# Clock taps of their own for the leaves east of the SRAM row
set east_clock_taps 2
# Every SRAM clock pin gets a tap of its own (flow/cts.tcl). Hung on the nearest leaf, an SRAM's two clock pins
# (about 50 fF) went onto a leaf sized for its flip-flops, and in the lane of run 35 that leaf's far registers read
# 61.9 ps at TT against 60 ps, with the next SRAM leaf at 58.3 ps.
set sram_tap_distance 0

# Global route
# The east strip and the rows around the SRAM row overflowed M4 and M6 at 0.25, the platform's default.
set routing_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.15}

# Timing repair
# Delay cells that hold repair may use (flow/common.tcl, repair_hold)
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set setup_margin 5
set hold_margin 10
# Hold margin of the change on the routed database, in ps
set eco_hold_margin 10

# Hold change with every clock as defined, one corner a session (flow/hold_eco.tcl): hold target at FF in ps, kept
# above zero because hold inside the lane reads 4 to 6 ps worse in flat timing than alone, and the setup slack at SS
# in ps above which an endpoint is not listed. At 6 ps, the lane rebuilt from a clean checkout at the commit of
# run 30 read +4.2 ps in the flow's final report and -1.8 ps at sign-off (commit_addr[4] at FF).
set eco_hold_target 10
set eco_setup_guard 150

# Hold touch-up on the routed database (flow/hold_touchup.tcl): threshold-voltage swaps until every path from an input
# port or into an output port meets this target at FF once the derated reference latency is taken off; the final
# database is written from it
set touchup_hold_target 2.0
set touchup_early_derate 0.95
set final_from_stage route_touchup
