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

# Scan chains by clock leaf
# A shift link into a leaf that the clock reaches later than the launching one eats into hold. A link within one leaf
# has about 26 ps of hold slack at the fast corner (median, run I's trials), so each chain takes whole leaves of one
# strip in falling clock arrival, in bands of scan_arrival_band, and runs up and down the strip within each band to
# keep the links short.
source [file join [file dirname [info script]] scan.tcl]
set link_length [scan_link_length $block]
lassign [scan_domains $block] domains first_stages
set arrival [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  dict set arrival [get_full_name $pin] [get_property $pin arrival_min_rise]
}
proc clock_leaf {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "no clock driver for [$inst getName]"
}

set chains {}
dict for {domain registers} $domains {
  set leaves [dict create]
  set latest 0.0
  foreach inst $registers {
    set time [dict get $arrival "[string map {\\ {}} [$inst getName]]/CLK"]
    set latest [expr {max($latest, $time)}]
    set box [$inst getBBox]
    dict lappend leaves [clock_leaf $inst] [list $time [$box xMin] [$box yMin] $inst]
  }

  # Leaves from west to east, cut into strips of about equal register counts
  set summary {}
  dict for {leaf members} $leaves {
    set mean {}
    foreach index {0 1 2} {
      set values [lmap member $members {lindex $member $index}]
      lappend mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    lappend summary [list {*}$mean $leaf]
  }
  set summary [lsort -real -index 1 $summary]
  set count [expr {$domain eq "clk" ? $scan_chain_count - 1 : 1}]
  set strips [lrepeat $count {}]
  set done 0
  foreach entry $summary {
    set size [llength [dict get $leaves [lindex $entry 3]]]
    set strip [expr {min($count - 1, int(($done + $size / 2.0) * $count / [llength $registers]))}]
    lset strips $strip [concat [lindex $strips $strip] [list $entry]]
    incr done $size
  }

  # Bands of arrival from the latest down, swept up and down the strip in turn. A chain starts and ends beside its
  # pins on the south edge, so an odd last band is swept up its west half and down its east half, and a last band of
  # one leaf joins the band before it.
  foreach strip $strips {
    set bands [dict create]
    foreach entry $strip {
      dict lappend bands [expr {int(($latest - [lindex $entry 0]) / $scan_arrival_band)}] $entry
    }
    set sweeps [lmap band [lsort -integer [dict keys $bands]] {dict get $bands $band}]
    if {[llength $sweeps] % 2 == 1} {
      set last [lindex $sweeps end]
      if {[llength $last] > 1} {
        set last [lsort -real -index 1 $last]
        set middle [expr {[llength $last] / 2}]
        set sweeps [lreplace $sweeps end end [lrange $last 0 $middle-1] [lrange $last $middle end]]
      } elseif {[llength $sweeps] > 1} {
        set sweeps [lreplace $sweeps end-1 end [concat [lindex $sweeps end-1] $last]]
      }
    }
    set chain {}
    set upward 1
    foreach sweep $sweeps {
      set order [lsort -real -index 2 $sweep]
      if {!$upward} {
        set order [lreverse $order]
      }
      foreach entry $order {
        set members [lsort -real -index 2 [dict get $leaves [lindex $entry 3]]]
        if {!$upward} {
          set members [lreverse $members]
        }
        lappend chain {*}[lmap member $members {lindex $member 3}]
      }
      set upward [expr {!$upward}]
    }
    lappend chains $chain
  }
}
set chains [concat [lrange $chains 0 [expr {$scan_pclk_chain - 1}]] [list [lindex $chains end]] \
  [lrange $chains $scan_pclk_chain end-1]]
stitch_chains $block $chains $first_stages
puts "cts: [remove_dead_cells $block] buffers removed after the stitching"
puts [format "cts: scan links %.0f um by location, %.0f um by clock leaf" $link_length [scan_link_length $block]]
estimate_parasitics -placement
repair_design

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
