# Worst paths between the east band and the rest, and on the bank read address, in functional mode
# CHECK_DB: a stage's .odb, CHECK_SPEF: its parasitics (wires are estimated from the placement without one),
# CHECK_OUT: the report file, CHECK_CORNER: SS (setup, the default) or FF (hold). The tree's arrivals count once the
# database has one, and ideal clocks before it.
source [file join [file dirname [info script]] check_setup.tcl]
set database [setting CHECK_DB [file join $build_dir final $design.odb]]
set spef_file [setting CHECK_SPEF "[file rootname $database].spef"]
set out_file [setting CHECK_OUT [file join $build_dir checks paths.rpt]]
set process [setting CHECK_CORNER SS]
set check [dict get {SS max FF min} $process]

source [file join $project_dir flow libraries.tcl]
read_corner_libraries $process
read_db $database
set block [ord::get_db_block]
set tree [expr {[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_*]] > 0}]
set ::clock_tree_built $tree
read_sdc [file join $project_dir constraints spce_func.sdc]
if {$tree} {
  set_propagated_clock [all_clocks]
}
if {[file exists $spef_file]} {
  read_spef $spef_file
  set wires [file tail $spef_file]
} else {
  source [file join $platform_dir setRC.tcl]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "placement estimate"
}

# Path groups by the names of their ends
proc cells {pattern} {
  get_cells -quiet [string map {[ \\[ ] \\]} $pattern]
}
set lambda [cells u_regs.u_lambda.*]
set groups {}
# The lanes' accumulators pass their sums down a chain of lanes that ends in the integer lane, whose chain
# output feeds the hand-off registers in front of the cost unit.
set hand_off [get_pins -of_objects [cells u_lanes.hand_*] -filter "direction==input && name!=SI && name!=SE && name!=CLK"]
for {set lane 0} {$lane < 8} {incr lane} {
  lappend groups "lane $lane accumulators to chain" [cells u_lanes.g_lane[$lane].u_lane.u_accum.*] \
    [get_pins -of_objects [cells u_lanes.g_lane[$lane].u_lane.chain_out*] -filter "name==D"]
}
lappend groups "integer lane chain to hand-off" [cells u_lanes.u_int_lane.chain_out*] $hand_off
lappend groups "hand-off to cost unit" [cells u_lanes.hand_*] [cells u_cost.*]
lappend groups "lanes to cost unit" [cells u_lanes.*] [cells u_cost.*]
lappend groups "cost unit to selector" [cells u_cost.*] [cells u_select.*]
lappend groups "selector to res_*" [cells u_select.*] [get_ports res_*]
lappend groups "res_ready to selector" [get_ports res_ready] [cells u_select.*]
lappend groups "job control to lambda macro" [cells u_job_ctrl.*] $lambda
lappend groups "lambda macro to selector and cost unit" $lambda [concat [cells u_select.*] [cells u_cost.*]]
lappend groups "inside cost unit" [cells u_cost.*] [cells u_cost.*]
lappend groups "inside selector" [cells u_select.*] [cells u_select.*]
lappend groups "window address to bank read address" [cells u_window_addr.*] \
  [get_pins -quiet -of_objects [cells u_ref_buffer.g_bank*] -filter "name=~addr_in*"]

set report [open $out_file w]
puts $report "Worst [dict get {max setup min hold} $check] slack at $process, func mode, [expr {$tree ? "propagated" : "ideal"}] clocks, $wires, [file tail [file dirname $database]]"
puts $report [format "%-40s %9s  %s" group "slack ps" "start -> end"]
foreach {name from to} $groups {
  if {[llength $from] == 0 || [llength $to] == 0} {
    puts $report [format "%-40s %9s  %s" $name - "no cells match"]
    puts "report_paths: no cells for $name"
    continue
  }
  set path [lindex [find_timing_paths -from $from -to $to -path_delay $check -group_path_count 1] 0]
  if {$path eq ""} {
    puts $report [format "%-40s %9s  %s" $name - "no timed path"]
    continue
  }
  set slack [get_property $path slack]
  set start [get_property [get_property $path startpoint] full_name]
  set end [get_property [get_property $path endpoint] full_name]
  puts $report [format "%-40s %9.1f  %s -> %s" $name $slack $start $end]
}
close $report
puts [read [open $out_file]]
