# Hand-off views of a final layout, one corner and mode a session
# VIEW_CORNER (slow or fast), VIEW_MODE (func or shift) and VIEW_REVISION pick the session. VIEW_PARASITICS names the
# folder of sign-off's extraction of the layout, and VIEW_DB and VIEW_DIR take another layout and views folder.
source [file join [file dirname [info script]] config.tcl]

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set process [dict get $corner_libraries $corner]

# The row-clamping revision's views come from its own final stage, with its added constraints.
set revision [expr {[info exists ::env(VIEW_REVISION)] ? $::env(VIEW_REVISION) : "base"}]
set final_stage [dict get {base final eco eco_final} $revision]
set database [file join $build_dir $final_stage $design.odb]
if {[info exists ::env(VIEW_DB)] && $::env(VIEW_DB) ne ""} {
  set database [file normalize $::env(VIEW_DB)]
}
set view_dir [file join $build_dir [dict get {base views eco views_eco} $revision]]
if {[info exists ::env(VIEW_DIR)] && $::env(VIEW_DIR) ne ""} {
  set view_dir [file normalize $::env(VIEW_DIR)]
}
file mkdir $view_dir
if {![info exists ::env(VIEW_PARASITICS)] || $::env(VIEW_PARASITICS) eq ""} {
  error "VIEW_PARASITICS names no folder of sign-off's parasitics"
}
set spef_file [file join [file normalize $::env(VIEW_PARASITICS)] $process.spef]

set sdc_files [list [file join $project_dir constraints spce_$mode.sdc]]
if {$revision eq "eco"} {
  lappend sdc_files [file join $project_dir eco row_clamp.sdc]
}
proc read_constraints {} {
  global sdc_files
  set ::clock_tree_built 1
  foreach file $sdc_files {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]
}

# One corner's libraries
# With both corners loaded, the fast model would take clock-to-output delays of the slow corner.
source [file join [file dirname [info script]] libraries.tcl]
read_corner_libraries $process
read_db $database

# Sign-off's extraction
# The views time the layout on the wires that sign-off extracted from it, and read them ahead of the constraints as
# sign-off does, so that the mean clock arrival that the port budgets count from is taken on those wires too.
with_output_to_variable messages [list read_spef $spef_file]

# A file of another layout names nets or pins that this one lacks, or leaves some of its loaded nets bare. Drivers
# with nothing on their net (tie cells, unread macro outputs and ports) have no parasitics in any file.
if {[regexp {\[(WARNING|ERROR) [^\n]*} $messages first]} {
  error "$spef_file does not fit this layout: $first"
}
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
if {![regexp {Found 0 partially unannotated drivers} $report]} {
  error "$spef_file leaves some nets of this layout partly bare"
}
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net in {{} NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    error "$spef_file gives no parasitics for the loaded net of $name: it is not this layout's"
  }
}

# Timing model, without the port drivers
# The model leaves the drivers out (model_view set), because it would count them into every arc, and the chip drives
# the ports with its own cells.
if {$mode eq "func"} {
  set ::model_view 1
  read_constraints
  set model_file [file join $view_dir ${design}_$process.lib]
  write_timing_model -library_name ${design}_$process -cell_name $design $model_file

  # Output arrivals, derated and nominal
  # The model writer puts the derates into the checks but writes the clock-to-output arcs at nominal delay. So each
  # output's late arcs are scaled by the ratio of its derated late arrival to its nominal one, and its early arcs
  # (those with an sdf_cond) by the same ratio of early arrivals.
  set arrival {}
  foreach pass {derated nominal} {
    if {$pass eq "nominal"} {
      unset_timing_derate
    }
    foreach port [all_outputs] {
      with_output_to_variable report [list report_arrival $port -digits 4]
      foreach {-> clock rise_early rise_late fall_early fall_late} \
        [regexp -all -inline {\((\w+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $report] {
        dict set arrival $pass [get_full_name $port] $clock [list $rise_early $rise_late $fall_early $fall_late]
      }
    }
  }
  set ratios {}
  dict for {port clocks} [dict get $arrival derated] {
    dict for {clock times} $clocks {
      dict set ratios $port $clock [lmap derated $times nominal [dict get $arrival nominal $port $clock] {
        expr {[string is double -strict $derated] && [string is double -strict $nominal] && $nominal != 0
          ? $derated / $nominal : 1.0}
      }]
    }
  }

  # Clock-to-output tables, scaled
  set stream [open $model_file]
  set lines [split [read $stream] \n]
  close $stream
  set pin ""
  set table ""
  set scaled 0
  set written {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set clock ""
      set early 0
      set clocked 0
    } elseif {[regexp {related_pin\s*:\s*"(\w+)"} $line -> clock]} {
    } elseif {[regexp {timing_type\s*:\s*(rising|falling)_edge} $line]} {
      set clocked 1
    } elseif {[regexp {sdf_cond} $line]} {
      set early 1
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
      set factor ""
      if {$clocked && [dict exists $ratios $pin $clock]} {
        set factor [lindex [dict get $ratios $pin $clock] [expr {($table eq "rise" ? 0 : 2) + ($early ? 0 : 1)}]]
        incr scaled
      }
    } elseif {$table ne "" && [regexp {^\s*\}} $line]} {
      set table ""
    } elseif {$table ne "" && $factor ne "" && ![regexp {index_} $line]} {
      set parts [split $line \"]
      for {set at 1} {$at < [llength $parts]} {incr at 2} {
        lset parts $at [join [lmap value [split [lindex $parts $at] ,] {format %.2f [expr {$value * $factor}]}] ,]
      }
      set line [join $parts \"]
    }
    lappend written $line
  }
  if {$scaled == 0} {
    error "no clock-to-output table of $model_file was scaled"
  }
  set stream [open $model_file w]
  puts -nonewline $stream [join $written \n]
  close $stream
  puts "views: scaled $scaled clock-to-output tables of [dict size $ratios] outputs"
  unset ::model_view
}

# Sign-off's constraints, with the port drivers
# A load set after the timer has been asked for an arrival is timed wrongly until the parasitics are read again.
read_constraints
read_spef $spef_file

# Worst paths of the mode and corner
foreach {side check} {max setup min hold} {
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    > [file join $view_dir timing_${mode}_${corner}_$check.rpt]
}

# Port report
# Any of several registers may be nearest the mean clock arrival within a few hundredths of a ps, while their late
# and early arrivals differ by a few tenths. So each register within half a ps of the mean is listed with both, for
# the one that sign-off chose. Only inputs get their slack, because this timer counts an output's budget from the
# register's early arrival in setup and its late one in hold, with a reconvergence credit, which sign-off does not.
if {$mode eq "func"} {
  set stream [open [file join $view_dir timing_${mode}_${process}_ports.rpt] w]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set pin [lindex [at_mean_arrival $clock] 3]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $stream [format "reference %s %s %.4f %.4f" $clock [get_full_name $pin] $early $late]
    set mean [mean_clock_arrival $clock]
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {[string is double -strict $early] && [string is double -strict $late]
          && abs(($early + $late) / 2 - $mean) <= 0.5} {
        puts $stream [format "arrival %s %s %.4f %.4f" $clock [get_full_name $pin] $early $late]
      }
    }
  }
  foreach name [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]] {
    set slacks [lmap side {max min} {
      set slack [get_property [get_ports $name] slack_$side]
      expr {[string is double -strict $slack] && abs($slack) < 1e9 ? [format %.4f $slack] : "-"}
    }]
    puts $stream "port $name [join $slacks]"
  }
  close $stream
}

if {$corner eq "slow"} {
  write_sdc -map_hpins [file join $view_dir ${design}_$mode.sdc]
}
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $design.lef]
}
