# Hand-off views of the final layout, one corner and mode a session
# VIEW_CORNER (slow or fast) and VIEW_MODE (func or shift) pick the session. A functional session writes the
# corner's timing model, and a slow one the mode's constraints as the timer reads them, with the LEF abstract in
# functional mode.
source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set process [dict get $corner_libraries $corner]

# The row-clamping revision's views come from its own final stage, with its added constraints.
set revision [expr {[info exists ::env(VIEW_REVISION)] ? $::env(VIEW_REVISION) : "base"}]
set final_stage [dict get {base final eco eco_final} $revision]
set view_dir [file join $build_dir [dict get {base views eco views_eco} $revision]]
file mkdir $view_dir

# One corner's libraries
# With both corners loaded, the fast model would take clock-to-output delays of the slow corner.
source [file join [file dirname [info script]] libraries.tcl]
read_corner_libraries $process
read_db [file join $build_dir $final_stage $design.odb]

# Constraints without the port drivers, on the extracted wires
set ::model_view 1
read_sdc [file join $project_dir constraints spce_$mode.sdc]
if {$revision eq "eco"} {
  read_sdc [file join $project_dir eco row_clamp.sdc]
}
set_propagated_clock [all_clocks]
read_spef [file join $build_dir $final_stage $design.spef]

# Worst paths of the mode and corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [file join $view_dir timing_${mode}_${corner}_setup.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [file join $view_dir timing_${mode}_${corner}_hold.rpt]

if {$mode eq "func"} {
  write_timing_model -library_name ${design}_$process -cell_name $design [file join $view_dir ${design}_$process.lib]
}
if {$corner eq "slow"} {
  write_sdc -map_hpins [file join $view_dir ${design}_$mode.sdc]
}
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $design.lef]
}
