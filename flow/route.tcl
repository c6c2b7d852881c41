# Global and detailed routing, with timing repair on the global routes
set stage route
set previous_stage cts
source [file join [file dirname [info script]] setup.tcl]

set report_dir [file join $build_dir $stage]

# Global routing
# Signals keep to M2 to M7, and the clock trunk to M5 to M7; M8 and M9 carry only the power grid.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file [file join $report_dir congestion.rpt]

# Repair on global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
update_region_groups
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# Fill
# Decap and filler cells go in ahead of detailed routing, so that the router sees their pins and rails.
# Each threshold voltage needs fillers of its own beside its cells.
set filler_cells {}
foreach vt $vt_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $filler_cells
global_connect
check_placement

# Detailed routing
detailed_route -output_drc [file join $report_dir drc.rpt] -droute_end_iter 64

# The database is written before extraction, which drops the router's patches.
write_db [file join $build_dir $stage $design.odb]
write_def [file join $build_dir $stage $design.def]

# Timing on extracted wires, one SPEF for both corners
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef_file [file join $build_dir $stage $design.spef]
write_spef $spef_file
foreach corner [dict keys $corner_libraries] {
  read_spef -corner $corner $spef_file
}
report_design_area
report_clock_latency
report_clock_skew
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [file join $report_dir setup.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [file join $report_dir hold.rpt]
if {[info procs stage_reports] ne ""} {
  stage_reports
}
