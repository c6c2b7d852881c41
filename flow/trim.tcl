# Setup trim on the routed database
# Routing the nets that the closing stage's recovery resized takes a few picoseconds from some of its paths. The
# cells on paths under the closing margin go to a faster threshold voltage of the same cell, which keeps every pin
# shape and wire, so nothing is placed or routed again. The layout tool's own swap of threshold voltages also moves
# between drive strengths of one footprint, whose pins differ (AOI22xp5 to AOI22xp33 left an open net in run I's
# second try).
set stage trim
set previous_stage close
source [file join [file dirname [info script]] setup.tcl]

set report_dir [file join $build_dir $stage]

# Timing on the closing stage's extracted wires
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef_file [file join $build_dir $stage $design.spef]
write_spef $spef_file
foreach corner [dict keys $corner_libraries] {
  read_spef -corner $corner $spef_file
}
report_worst_slack -max
report_worst_slack -min

source [file join [file dirname [info script]] faster_paths.tcl]
faster_paths $close_setup_margin 4

report_design_area
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [file join $report_dir setup.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [file join $report_dir hold.rpt]
if {[info procs stage_reports] ne ""} {
  stage_reports
}

write_db [file join $build_dir $stage $design.odb]
write_def [file join $build_dir $stage $design.def]
