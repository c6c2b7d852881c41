# Settings of the layout flow, by stage

# Design and paths
set design spce
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]

set build_dir [file join $project_dir build spce]
if {[info exists ::env(SPCE_BUILD_DIR)]} {
  set build_dir [file normalize $::env(SPCE_BUILD_DIR)]
}
set netlist_file [file join $build_dir synth spce.v]
if {[info exists ::env(SPCE_NETLIST)]} {
  set netlist_file [file normalize $::env(SPCE_NETLIST)]
}
set sdc_file [file join $project_dir constraints spce_flow.sdc]
if {[info exists ::env(SPCE_FLOW_SDC)]} {
  set sdc_file [file normalize $::env(SPCE_FLOW_SDC)]
}

set thread_count 8

# Libraries
# The first threshold voltage gives the taps.
set vt_tags {R L SL}
set vt_names {R RVT L LVT SL SLVT}
set corner_libraries {slow SS fast FF}
set macro_masters {fakeram7_128x64 fakeram_256x128 fakeram_256x64 fakeram7_64x21}
# Cells kept out of the layout's repairs, each for its reason:
#   DFFHQx4    no scan twin
#   DFFLQx4    falling edge, no scan twin
#   DFFASRHQN  asynchronous set and reset, which no register of the RTL has
# The kit flow's list also keeps out every small drive strength (xp, x1p) and with them the hold cells. These are in:
# in the trials of run I they routed with no router violation on any of their pins, the east band's rows included.
set dont_use_cells {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# Floorplan
set target_utilization 0.62
set aspect_ratio 1.4
set core_margin 2.16
set site_width 0.054
set row_height 0.27

# Frozen outline, from the netlist of the RTL freeze at 62% (4,882 sites by 696 rows). Empty values would derive
# the core from the netlist's cell area again.
set core_width 263.628
set core_height 187.92

# Macro arrangement, in microns
set macro_halo 2.0
set bank_channel 12.0
set ctu_channel 10.0
set sums_channel 10.0
set pair_gap 2.0
set stack_gap 0.96
set ctu_to_banks 14.04

# Placement regions, by the names of the registers, clock gates, macros and output ports whose cones they hold
set regions {
  window_address {u_window_addr.*}
  cost_select {u_cost.* u_select.* u_regs.u_lambda* res_*}
}

# Pins
set pin_layer_horizontal M6
set pin_layer_vertical M5
set pin_corner_keepout 3.0

# Routing layers
set signal_layers M2-M7
set clock_layers M5-M7

# Power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# At an offset of 0.8 um the 25 pairs of M7 and M9 straps span the core from edge to edge, so the last M9 pair
# stands over the lambda macro on the east edge.
set strap_m7 {width 0.544 spacing 0.128 pitch 10.8 offset 0.8}
set strap_m8 {width 1.6 spacing 1.2 pitch 10.8 offset 4.0}
set strap_m9 {width 1.6 spacing 1.2 pitch 10.8 offset 0.8}
set strap_macro_m5 {width 0.12 spacing 0.072 pitch 1.35 offset 0.3}

# The lambda macro draws the same 6.6 mW as every other macro at the workload, on 62 um2, six times the density of a
# window macro, so it gets straps up to M8 of its own.
set strap_lambda_m6 {width 0.288 spacing 0.096 pitch 1.35 offset 0.3}
set strap_lambda_m7 {width 0.544 spacing 0.128 pitch 2.7 offset 0.3}
set strap_lambda_m8 {width 1.6 spacing 1.2 pitch 5.6 offset 0.3}

# The macro grids stop the core straps 1.5 um from a macro, inside the 2 um of cut rows, so that the rail of the
# last row beside a macro still crosses them.
set grid_halo 1.5
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Placement
set tap_distance 25
set place_density 0.70
set scan_chain_count 16
set scan_pclk_chain 15

# Clock tree
set cts_buffers {BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set cts_root_buffer BUFx24_ASAP7_75t_SL
set cts_macro_buffer BUFx4_ASAP7_75t_SL
set cts_max_skew 60
set cts_max_latency 380
set cts_arguments {-sink_clustering_size 24 -sink_clustering_max_diameter 40}

# Scan chains are stitched again by clock leaf once the tree stands, in bands of this much fast-corner arrival (ps).
# A link inside one leaf has about 26 ps of hold slack at the fast corner, so a band of 8 ps leaves most links
# across leaves clear of hold cells.
set scan_arrival_band 8

# Timing repair
# Hold at the fast corner: sign-off has come out up to 3.8 ps under the flow's last figure (runs F to H), and the
# closing stage's routing moves hold by about 1 ps more, on top of the 8 ps uncertainty of the constraints.
set hold_margin 5

# Setup at the slow corner: the flow reads it about 4 ps worse than sign-off (run H: +6.4 against +10.4 ps). The
# closing stage repairs to 7 ps and recovers threshold voltage and size down to 10 ps, so that sign-off keeps about
# 10 ps in func.
set close_setup_margin 7
set recovery_setup_margin 10
set recovery_rounds {100 50 30 20 15 10 5}

# Routing
set layer_adjustment 0.25
