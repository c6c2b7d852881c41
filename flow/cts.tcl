# Clock tree, macros on the register tree, then setup and hold repair
set stage cts
set previous_stage place
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set report_dir [file join $build_dir $stage]

# Macro clock pins
# The tree builder would put the SRAMs on a macro tree of its own, clocked well ahead of the registers. Each macro
# clock pin gets a buffer of its own at the pin instead. The tree builder takes that buffer for a gate and balances
# the branch behind it against the registers, so the macros join the register tree.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [[$inst findITerm clk] getBBox]
    set side [expr {[$inst getOrient] eq "MY" ? 1.0 : -1.0}]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu + $side * ($macro_halo + 0.5)}]
    set y [expr {[$pin yMin] / double($dbu)}]
    insert_buffer -buffer_cell $cts_macro_buffer -load_pins [list [$inst getName]/clk] -location [list $x $y] \
      -buffer_name clkbuf_macro -net_name clknet_macro
  }
}

# Clock gates at their registers
# Global placement leaves a gate near its enable logic, and the subtree behind it then starts off centre. The line
# gate of the reference buffer sat 50 um east of its 480 registers, and its subtree spread over 38 ps. Each gate
# goes to the median of its registers.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set middle [expr {[llength $xs] / 2}]
  $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
}
update_region_groups
detailed_placement

# Tree from the clock port at the southwest corner
# Nets above the leaves route on M5 to M7 (the floorplan's clock layers), so the trunk crosses to the lane array
# on the upper layers, and the estimate takes M5's resistance.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_cts_config -root_buf $cts_root_buffer -buf_list $cts_buffers
clock_tree_synthesis {*}$cts_arguments
report_cts -out_file [file join $report_dir cts.rpt]

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_latency > [file join $report_dir latency.rpt]
report_clock_skew > [file join $report_dir skew.rpt]

# Timing repair behind the tree
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
update_region_groups
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_design_area
with_output_to_variable latency_report {report_clock_latency -clocks clk}
puts $latency_report
regexp {\n\s*([-\d.]+)\s+([-\d.]+) latency\n} $latency_report match earliest latest
puts [format "cts: insertion delay of clk up to %.1f ps at a rising edge, limit %.1f ps" $latest $cts_max_latency]
report_clock_skew
report_clock_skew -hold
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [file join $report_dir setup.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [file join $report_dir hold.rpt]
if {[info procs stage_reports] ne ""} {
  stage_reports
}

write_db [file join $build_dir $stage $design.odb]
write_def [file join $build_dir $stage $design.def]
