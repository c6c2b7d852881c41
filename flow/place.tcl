# Taps, scan, placement and repair
set stage place
set previous_stage pdn
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir [file join $build_dir $stage]

# Taps and end caps
set tap_cell TAPCELL_ASAP7_75t_[lindex $vt_tags 0]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

# Room for the row clamp
# The legaliser honours only hard blockages, and one over a tap fails the placement check. So the floorplan's soft
# blockage gives way to a hard one on each stretch of row between the taps, which keeps every base cell out of the
# room through detailed placement.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set room [$blockage getBBox]
    set room [list [$room xMin] [$room yMin] [$room xMax] [$room yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
lassign $room room_x0 room_y0 room_x1 room_y1
set stretches 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $room_y0 || [$box yMax] > $room_y1 || [$box xMax] <= $room_x0 || [$box xMin] >= $room_x1} {
    continue
  }
  set edges [list $room_x0]
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$inst isFixed] && [$cell yMin] == [$box yMin] && [$cell xMax] > $room_x0 && [$cell xMin] < $room_x1} {
      lappend edges [$cell xMin] [$cell xMax]
    }
  }
  lappend edges $room_x1
  foreach {from to} [lsort -integer $edges] {
    if {$to > $from} {
      odb::dbBlockage_create $block $from [$box yMin] $to [$box yMax]
      incr stretches
    }
  }
}
puts "place: room for the row clamp kept by $stretches hard blockages"

# Scan flops
# Every flop becomes a mux-scan flop of the same drive and threshold voltage, under its own name.
# SDFH has only QN, as DFFHQN, so the swap keeps the logic.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^DFF.*_ASAP7} $cell] && ![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $cell -> size vt]} {
    error "no scan twin for $cell ([$inst getName])"
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $cell -> size vt]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  lappend scan_flops $scan_inst
}
global_connect
puts "place: [llength $scan_flops] flops swapped for scan flops"

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains by location
source [file join [file dirname [info script]] scan.tcl]
lassign [scan_domains $block] domain_chains first_stages
puts "place: [llength $first_stages] synchroniser first stages"

set positions [dict create]
foreach inst $scan_flops {
  set box [$inst getBBox]
  dict set positions $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clk registers are cut into vertical strips from west to east, one a chain. Each chain runs north
# along the west half of its strip and back south along the east half, so that it starts and ends near
# its pins on the south edge.
proc by_x {a b} {
  global positions
  expr {[lindex [dict get $positions $a] 0] - [lindex [dict get $positions $b] 0]}
}
proc by_y {a b} {
  global positions
  expr {[lindex [dict get $positions $a] 1] - [lindex [dict get $positions $b] 1]}
}
proc serpentine {registers} {
  set registers [lsort -command by_x $registers]
  set middle [expr {[llength $registers] / 2}]
  set up [lsort -command by_y [lrange $registers 0 [expr {$middle - 1}]]]
  set down [lsort -decreasing -command by_y [lrange $registers $middle end]]
  return [concat $up $down]
}

set clk_registers [lsort -command by_x [dict get $domain_chains clk]]
set clk_chain_count [expr {$scan_chain_count - 1}]
set chains {}
for {set chain 0} {$chain < $clk_chain_count} {incr chain} {
  set from [expr {$chain * [llength $clk_registers] / $clk_chain_count}]
  set to [expr {($chain + 1) * [llength $clk_registers] / $clk_chain_count - 1}]
  lappend chains [serpentine [lrange $clk_registers $from $to]]
}
set chains [linsert $chains $scan_pclk_chain [serpentine [dict get $domain_chains pclk]]]

stitch_chains $block $chains $first_stages
puts "place: [remove_dead_cells $block] ties and buffers removed after the stitching"

# Port buffers and electrical repair, which also builds the scan_en tree
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
update_region_groups
detailed_placement

# Timing repair at placement
repair_timing -setup
update_region_groups
detailed_placement
improve_placement
check_placement

# Reports
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [file join $report_dir setup.rpt]
if {[info procs stage_reports] ne ""} {
  stage_reports
}

write_db [file join $build_dir $stage $design.odb]
write_def [file join $build_dir $stage $design.def]
