# Final views: database, DEF, netlists, timing on extracted wires and the merged GDS
# The row-clamping revision sets its own stage names and constraints before it sources this file.
if {![info exists stage]} {
  set stage final
  set previous_stage trim
}
source [file join [file dirname [info script]] setup.tcl]
if {[info exists revision_sdc]} {
  read_sdc $revision_sdc
}

set out_dir [file join $build_dir $stage]

write_db [file join $out_dir $design.odb]
write_def [file join $out_dir $design.def]

# Netlists
# The logical one leaves out taps, fill and decap; the one for LVS keeps them with their supplies.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells [file join $out_dir $design.v]
write_verilog -include_pwr_gnd [file join $out_dir ${design}_lvs.v]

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
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [file join $out_dir setup.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [file join $out_dir hold.rpt]
if {[info procs stage_reports] ne ""} {
  stage_reports
}

# GDS
set lef_files [list [file join $platform_dir lef asap7_tech_1x_201209.lef]]
set gds_files {}
foreach vt $vt_tags {
  lappend lef_files [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  lappend gds_files [file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds]
}
foreach macro $macro_masters {
  lappend lef_files [file join $platform_dir lef $macro.lef]
}
exec klayout -zz -r [file join $project_dir flow merge_gds.py] \
  -rd tech_file=[file join $platform_dir KLayout asap7.lyt] -rd lef_files=$lef_files -rd cell_gds_files=$gds_files \
  -rd def_file=[file join $out_dir $design.def] -rd gds_file=[file join $out_dir $design.gds] -rd black_boxes=$macro_masters \
  >@ stdout 2>@ stderr
