# Clock insertion delay and skew of the routed layout, at one corner in one mode
# CHECK_DB: the routed .odb (default build/spce/final/spce.odb), CHECK_SPEF: its parasitics (default beside it),
# CHECK_CORNER: slow or fast, CHECK_MODE: func or shift, CHECK_OUT: a folder for the reports,
# CHECK_EDIT: a script applied first, for tests, CHECK_ESTIMATE: 1 to judge a stage without parasitics (a trial tree)
# on estimated wires.
source [file join [file dirname [info script]] check_setup.tcl]
set database [setting CHECK_DB [file join $build_dir final $design.odb]]
set spef_file [setting CHECK_SPEF "[file rootname $database].spef"]
set corner [setting CHECK_CORNER slow]
set mode [setting CHECK_MODE func]
set out_dir [setting CHECK_OUT [file join $build_dir checks]]
set edit_script [setting CHECK_EDIT ""]
file mkdir $out_dir

# Open items
# A failing item passes as open only under a row of the pending list whose key is the item's name.
set pending_file [setting CHECK_PENDING [file join $project_dir signoff pending]]
set pending [dict create]
set stream [open $pending_file]
foreach line [split [read $stream] \n] {
  if {[regexp {^(\S+)\s+(.*)$} $line -> key reason] && ![string match *:* $key]} {
    dict set pending $key $reason
  }
}
close $stream

set failures 0
set open_items 0
proc judge {name ok detail {judged 1}} {
  global failures open_items pending
  if {$ok} {
    set verdict ok
  } elseif {$judged && [dict exists $pending $name]} {
    set verdict open
    incr open_items
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "%-4s %-24s %s" $verdict $name $detail]
}

# One corner a session
# With both corners loaded, a clock's latency can mix their delays, so each corner is read alone.
if {![dict exists $corner_libraries $corner]} {
  error "unknown corner $corner"
}
set process [dict get $corner_libraries $corner]
source [file join $project_dir flow libraries.tcl]
read_corner_libraries $process
read_db $database
if {$edit_script ne ""} {
  source $edit_script
}

# Mode constraints and parasitics
# The port budgets are read from the clock pins here, so that the chip can see what the block asks of its tree.
set ::port_reference pin
read_sdc [file join $project_dir constraints spce_$mode.sdc]
set_propagated_clock [all_clocks]
if {[file exists $spef_file]} {
  read_spef $spef_file
} elseif {[setting CHECK_ESTIMATE 0]} {
  # A trial tree before routing is judged on the placement's wire estimate, as the flow's stages see it.
  source [file join $platform_dir setRC.tcl]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "check_clock: no [file tail $spef_file], wires estimated from the placement"
} else {
  error "no parasitics [file tail $spef_file]"
}

# Port slack from the clock pins
# Printed for the chip and not judged, because the budgets count from the mean arrival at the registers and the chip
# balances its tree against the insertion delay below. Only a run that times no port path fails.
if {$mode eq "func"} {
  set worst [dict create max {} min {}]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        set entry [dict get $worst $side]
        if {$entry eq "" || $slack < [lindex $entry 1]} {
          dict set worst $side [list [get_property $port full_name] $slack]
        }
      }
    }
  }
  lassign [dict get $worst max] setup_port setup_slack
  lassign [dict get $worst min] hold_port hold_slack
  if {$setup_port eq "" || $hold_port eq ""} {
    judge port_paths 0 "no timed port path" 0
  } else {
    puts [format "%-4s %-24s %s" info port_slack_clk_pin \
      [format "worst setup slack %.1f ps at %s, hold %.1f ps at %s" $setup_slack $setup_port $hold_slack $hold_port]]
  }
}

# The tree is judged at nominal delay, so the on-chip variation derates of the constraints are set aside here.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set macros [get_lib_cells [lmap macro $macro_masters {string cat */ $macro}]]
set_timing_derate -cell_delay -early 1.0 $macros
set_timing_derate -cell_delay -late 1.0 $macros

# Sinks: register and macro clock pins of each clock
proc sink_pins {clock} {
  set pins [get_pins -quiet -of_objects [all_registers -clock $clock] -filter "is_clock==1"]
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [get_pins -quiet [$inst getName]/clk]
      set clocks [lmap object [get_property -quiet $pin clocks] {get_property $object name}]
      if {$clock in $clocks} {
        lappend macro_pins $pin
      }
    }
  }
  return [lsort -unique [concat $pins $macro_pins]]
}

# Registers that a data input reaches, or that reach a data output, through logic
proc port_registers {block} {
  set registers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [regexp {^(scan_|rst_n$|presetn$|clk$|pclk$)} [$bterm getName]]} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set stack [list $net]
    while {[llength $stack] > 0} {
      set net [lindex $stack end]
      set stack [lreplace $stack end end]
      if {[info exists seen($forward,$net)]} {
        continue
      }
      set seen($forward,$net) 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
          if {![$master isBlock] && [[$iterm getMTerm] getName] ni {CLK SI SE}} {
            lappend registers [$inst getName]
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend stack [$other getNet]
          }
        }
      }
    }
  }
  lsort -unique $registers
}

set report [open [file join $out_dir clock_${mode}_${corner}.rpt] w]
puts $report "Clock arrival at the sinks, $mode mode, $process corner, nominal delay, rising edge (ps)"
foreach {clock limited} {clk 1 pclk 0} {
  set arrivals {}
  set slews {}
  foreach pin [sink_pins $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      set arrival NaN
    }
    lappend arrivals [list [get_property $pin full_name] $arrival]
    lappend slews [get_property $pin slew_max]
  }
  set untimed [lsearch -all -inline -index 1 -exact $arrivals NaN]
  set timed [lsort -real -index 1 [lsearch -all -inline -index 1 -not -exact $arrivals NaN]]
  if {[llength $timed] == 0} {
    judge ${clock}_sinks 0 "no timed sink" 0
    continue
  }
  set earliest [lindex $timed 0 1]
  set latest [lindex $timed end 1]
  set skew [expr {$latest - $earliest}]
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $timed {lindex $entry 1}]] / [llength $timed]}]
  set worst_slew [tcl::mathfunc::max {*}$slews]

  puts $report "\n$clock: [llength $timed] sinks, [llength $untimed] without an arrival"
  puts $report [format "insertion %.1f to %.1f, mean %.1f, skew %.1f, largest sink slew %.1f" $earliest $latest $mean \
    $skew $worst_slew]
  puts $report "earliest:"
  foreach entry [lrange $timed 0 4] {
    puts $report [format "  %8.1f  %s" [lindex $entry 1] [lindex $entry 0]]
  }
  puts $report "latest:"
  foreach entry [lrange $timed end-4 end] {
    puts $report [format "  %8.1f  %s" [lindex $entry 1] [lindex $entry 0]]
  }
  puts $report "histogram, 10 ps bins:"
  set bins [dict create]
  foreach entry $timed {
    dict incr bins [expr {int(floor([lindex $entry 1] / 10.0)) * 10}]
  }
  foreach bin [lsort -integer [dict keys $bins]] {
    puts $report [format "  %5d  %6d" $bin [dict get $bins $bin]]
  }

  # Port registers: those that an input port reaches or that reach an output port through logic, scan and
  # resets aside
  if {$clock eq "clk" && $mode eq "func"} {
    set registers [port_registers [ord::get_db_block]]
    set arrival_of [dict create]
    foreach entry $timed {
      dict set arrival_of [string map {\\ {}} [file dirname [lindex $entry 0]]] [lindex $entry 1]
    }
    set port_arrivals {}
    foreach name [lmap name $registers {string map {\\ {}} $name}] {
      if {[dict exists $arrival_of $name]} {
        lappend port_arrivals [dict get $arrival_of $name]
      }
    }
    if {[llength $port_arrivals] > 0} {
      set port_arrivals [lsort -real $port_arrivals]
      puts $report [format "port registers: %d, %.1f to %.1f, skew %.1f" [llength $port_arrivals] \
        [lindex $port_arrivals 0] [lindex $port_arrivals end] [expr {[lindex $port_arrivals end] - [lindex $port_arrivals 0]}]]
      puts [format "%-4s %-24s %s" info port_register_skew [format "%d port registers, %.1f to %.1f ps, skew %.1f ps" \
        [llength $port_arrivals] [lindex $port_arrivals 0] [lindex $port_arrivals end] \
        [expr {[lindex $port_arrivals end] - [lindex $port_arrivals 0]}]]]
    } else {
      judge port_registers 0 "no port register found" 0
    }
  }

  # Macros against the registers: how far the earliest macro leads the earliest register
  if {$clock eq "clk"} {
    set macro_times {}
    set register_times {}
    foreach entry $timed {
      if {[string match */clk [lindex $entry 0]]} {
        lappend macro_times [lindex $entry 1]
      } else {
        lappend register_times [lindex $entry 1]
      }
    }
    if {[llength $macro_times] > 0 && [llength $register_times] > 0} {
      set first_register [tcl::mathfunc::min {*}$register_times]
      puts [format "%-4s %-24s %s" info macro_clock [format "%d macros, %.1f to %.1f ps, registers from %.1f ps, lead %.1f ps" \
        [llength $macro_times] [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times] $first_register \
        [expr {$first_register - [tcl::mathfunc::min {*}$macro_times]}]]]
    }
  }

  set detail [format "%d sinks, %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, sink slew up to %.1f ps" \
    [llength $timed] $earliest $latest $mean $skew $worst_slew]
  if {$limited} {
    judge ${clock}_sinks [expr {[llength $untimed] == 0}] "[llength $untimed] sinks without a clock arrival"
    judge ${clock}_insertion [expr {$latest <= $cts_max_latency}] "$detail, limit $cts_max_latency ps"
    judge ${clock}_skew [expr {$skew <= $cts_max_skew}] "skew [format %.1f $skew] ps, limit $cts_max_skew ps"
  } else {
    puts [format "%-4s %-24s %s" info $clock $detail]
  }
}
close $report

puts [expr {$failures == 0 ? "check_clock: pass, $open_items open" : "check_clock: $failures failed, $open_items open"}]
exit [expr {$failures == 0 ? 0 : 1}]
