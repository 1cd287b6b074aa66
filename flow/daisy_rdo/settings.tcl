# daisy_rdo physical settings

# Views
set lane_master rdo_lane
set sram_masters {fakeram7_128x64 fakeram7_2048x39}
set sram_clock_pins {clk}
set macro_libs [list \
  $platform_dir/lib/NLDM/fakeram7_128x64.lib \
  $platform_dir/lib/NLDM/fakeram7_2048x39.lib \
  $project_root/build/flow/rdo_lane/views/rdo_lane_%corner%.lib]

# Floorplan
set aspect_ratio 1.6
set core_margin 1.08
set macro_halo 1.08
set lane_channel 9.0
set port_column 5.4
set fork_commit_width 16.0
set neighbor_channel 10.8
# Soft placement blockages (floorplan.tcl): the east end of the channel between u_lane1 and u_lane2 kept free of
# cells over this many um, and the strip east of the lanes level with the master table held to this share of the
# placement density, in percent
set channel_keepout_length 30.0
set strip_max_density 70

# Pins
set south_pins {clk rst_n axi_phase s_axi_aresetn s_axi_* scan_en scan_in[*] scan_out[*]}
set command_pins {cmd_valid cmd_ready cmd_data[*]}

# Routing
# Every third M7 track is reserved for the encoder core's frame-store fabric.
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set max_clock_layer M6
set m7_pitch 0.064
set m7_offset 0.016
set m7_reserved_phase 2
set supply_layers {M8 M9}

# Scan
set scan_chains 8

# Placement
set place_density 0.60
# Longest wire between repeaters, in um: the fork, commit and neighbor buses run 110 to 235 um (doc/budgets.rst),
# and in run 16 they left 116 pins over the 320 ps slew limit at SS after routing. The resizer gives 151 um as the
# spacing below which repeaters add delay.
set repeater_distance 150

# Clock tree
set clock_buffer BUFx12_ASAP7_75t_L
# Flip-flops per leaf and leaf diameter in um, as in the lane: the tree builder's own clusters left 3 clock pins at
# 60.9 ps of slew at TT (run 16, limit 60 ps).
set cts_cluster_size 10
set cts_cluster_diameter 18
# Largest half perimeter of a leaf's registers in um, above which the leaf is split (flow/clock_leaves.tcl): the
# tree builder's gated trees ignore the cluster diameter, and a 43 um gated leaf gave 72.8 ps of clock-pin slew at
# TT and a 40 um main leaf 93 ps of leaf delay at SS (run 29).
set cts_leaf_max_span 24
# Port registers whose estimated arrival at SS lies more than this many ps from the registers' mean go on taps of
# their own, fed this many tree levels above their leaves and delayed to the mean: six command-unit registers were
# up to 70.8 ps late against the 47.2 ps that the specification allows (run 29).
set clock_port_tap_threshold 20
set clock_port_tap_levels 2
# The AXI registers behind the clock divider's gate are held to their own clock's mean (3.8 ps apart in run 29),
# not to the core registers', so they keep their tree.
set clock_port_tap_skip_gates {u_clock_divider.u_gate.u_icg}
# Clock arrival added to each lane's at the tree's balancing, in ps. The lanes are balanced on their registers'
# mean insertion (written with the views). At the tree of run 30 the placement estimate put the lanes' registers
# 83 to 104 ps before the top's mean, and routed they sat 99.5 ps before it on average (flat timing, run 31), so
# the estimate needs no allowance. The 40 ps of run 22 stood in for the wire to a lane pin on an older tree.
set block_clock_allowance 0
# An SRAM clock pin farther than this from every leaf, in um, gets a tap of its own
set sram_tap_distance 20

# Global route
set routing_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.15 M7 0.15}

# Detailed route
# The hold change's routing of run 31 reached one marker at its 13th iteration and kept it through the other 51,
# about 20 minutes, so the router stops after 24. Routing that marker's net again on the routed database stopped on
# a pin without access (DRT-1231) on another net, and with that net stripped too it stalled at 41 markers, so a
# marker left stays for sign-off to report.
set droute_end_iter 24
# The route change strips every signal wire and routes the top again from scratch, so the first detailed route only
# gives it wires to extract, and it stops after four iterations. Run 52's first route read 10,694, 2,422, 2,055 and
# 264 markers after them and 0 after 15 (50 minutes). Stopped after four (16 minutes on 14 threads, trial 64), its
# extraction gave the route change the same slack (setup -11.2 ps, hold -13.6 ps against -13.3 ps) and the same
# repair (330 cells added or resized against 329).
set droute_first_end_iter 3
# The hold change strips every signal wire and routes the top again as well, so the route change's detailed route
# stops after four iterations too. On trial 64's first route, stopped so (511 markers, trial 68), the hold change's
# sessions read the same slack as after trial 64's route change to 0 markers in 22 iterations (65 minutes): SS setup
# +22.5 ps against +22.8 ps, scan_shift hold at FF -17.5 ps against -17.4 ps, 269 and 59 cells of slew repair against
# 270 and 59, and 204 delay cells against 208.
set droute_eco_end_iter 3
# Rounds of the route repair after the hold change (flow/route_repair.tcl)
set route_repair_rounds 3
# Reach of the route repair's first round in um: every signal net with a wire this close to a marker or to a top
# wire inside a lane's obstruction is routed again with the nets that they name, and each round reaches this much
# further
set route_repair_window 2.0
# The round of the route repair from which routing blockages stand on the M7 tracks between the lanes' M6 pin cut
# edges and their pins (flow/common.tcl, keep_block_edges_clear): from the first, since a round without them can
# move a wire out of a lane's obstruction only to end it a few nm from the obstruction's edge
set block_edge_keepout_round 1

# Timing repair
# Delay cells that hold repair may use (flow/common.tcl, repair_hold)
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set setup_margin 5
set hold_margin 5
# Change on the routed database (flow/route_eco.tcl): hold margin in ps, and whether the clock branches are
# balanced again on the extracted clock. In run 22 that put 2 delay buffers on the SRAM taps (26 ps early as
# routed), and legalization left both off the site grid, so it stays off.
# Slew margin in percent of the hold change's slew repair at SS on the extracted route (flow/hold_eco.tcl)
set eco_slew_margin 30
# Slew target at SS in ps, and the buffer, for nets behind the lanes' outputs that the route change's repair leaves
# over it (flow/common.tcl, buffer_block_outputs)
set block_output_slew_target 256
set block_output_buffer BUFx4f_ASAP7_75t_R
set eco_hold_margin 10
set eco_clock_balance 0
# The route change routes the stripped top again from scratch before its detailed route (flow/common.tcl,
# eco_global_route). The hold change's routing keeps the guides of the route that its SS session extracted.
set eco_fresh_global_route 1

# Hold change with every clock as defined, one corner a session (flow/hold_eco.tcl): hold target at FF in ps, and
# the setup slack at SS in ps above which an endpoint is not listed. At 3 ps, sign-off read -1.3 ps where the
# change's own extraction read +1.4 ps (run 29).
set eco_hold_target 6
# Hold target added at FF for the endpoints behind the lanes' outputs (flow/hold_eco.tcl): the lane views' one arc
# per output read u_lane3's nbr_req_data paths 16 ps better than flat timing (top +8.7 ps, flat -7.3 ps in run 34),
# so the change aims at 6 + 18 ps there.
set eco_block_output_hold_extra 18
# Hold target at SS in ps for the same endpoints (flow/hold_eco.tcl): the top's sign-off read the 18 nbr_req_data
# paths 27.6 to 31.6 ps better than flat timing at SS in run 40 (request_data[18]: +14.4 ps against -16.5 ps), so a
# path that reaches 40 ps here reads about 8 ps in flat timing.
set eco_block_output_hold_target_ss 40
# Setup slack at SS in ps under which the hold change's SS session lists an endpoint; an endpoint not listed is
# taken to have this much. At 180 it covers the longest two-cell chain below, two HB4 cells (2.3 times 72 ps at FF,
# plus 5 ps).
set eco_setup_guard 180
# Two delay cells in series where one cannot mend an endpoint's hold (flow/hold_eco.tcl)
set eco_delay_chain 1
# Setup slack at SS in ps that the setup change (flow/setup_eco.tcl) swaps cells to reach
set eco_setup_target 3
# Lane split in the setup change (flow/setup_eco.tcl, flow/lane_split.tcl): the top part of a lane pin is worked on
# from its budget less eco_split_margin ps, since the sign-off extraction differs a little from the change's own;
# a swapped cell must keep eco_split_hold_guard ps of hold slack at FF through its outputs in both modes, which is
# the hold change's target behind the lane outputs (eco_hold_target plus eco_block_output_hold_extra), where the
# lane views read hold up to 18 ps better than flat timing.
set eco_split_margin 5
set eco_split_hold_guard 24
