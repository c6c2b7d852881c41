# Threshold voltage and size recovery on paths with slack
# Cells step up one threshold voltage (SLVT to LVT, LVT to RVT), and registers of drive 2 to 4 go to drive 1, in
# rounds from the cells with the most setup slack down. A round that leaves an end under the margin takes back its
# own changes on the failing paths and times again. The clock network keeps its cells.

proc recovery_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set mterm [[$iterm getMTerm] getName]
    if {$mterm in {CLK SE SI}} {
      continue
    }
    set slack [get_property [get_pins "[string map {\\ {}} [$inst getName]]/$mterm"] slack_max]
    if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Next master of a cell: a higher threshold voltage, or a register of drive 1
proc recovery_step {master} {
  set name [$master getName]
  if {[regexp {^SDFHx[234]_ASAP7_75t_(\w+)$} $name -> vt]} {
    return SDFHx1_ASAP7_75t_$vt
  }
  if {[regexp {^(.*)_ASAP7_75t_SL$} $name -> cell]} {
    return ${cell}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $name -> cell]} {
    return ${cell}_ASAP7_75t_R
  }
  return ""
}

proc recover_cells {margin thresholds} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Cells on clock nets stay as the tree built them
  set clock_cells [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set clock_cells [$iterm getInst] 1
        }
      }
    }
  }

  set changed_total 0
  set original [dict create]
  foreach threshold $thresholds {
    set round {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [dict exists $clock_cells $inst] || [$inst isDoNotTouch]} {
        continue
      }
      set name [$master getName]
      if {[regexp {^(ICG|TAPCELL|FILLER|DECAP|TIE)} $name] || [string match clkbuf* [$inst getName]]} {
        continue
      }
      set next [recovery_step $master]
      if {$next eq "" || [$db findMaster $next] eq "NULL"} {
        continue
      }
      set slack [recovery_slack $inst]
      if {$slack ne "" && $slack >= $margin + $threshold} {
        lappend round [list $inst $name]
        if {![dict exists $original $inst]} {
          dict set original $inst $name
        }
        $inst swapMaster [$db findMaster $next]
      }
    }

    # Take back this round's changes on paths under the margin
    set round_cells [dict create]
    foreach entry $round {
      dict set round_cells [lindex $entry 0] [lindex $entry 1]
    }
    set taken_back 0
    for {set pass 0} {$pass < 20} {incr pass} {
      set failing [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
      if {[llength $failing] == 0} {
        break
      }
      set undone 0
      foreach path_end $failing {
        foreach point [get_property $path_end points] {
          set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
          if {[dict exists $round_cells $inst]} {
            $inst swapMaster [$db findMaster [dict get $round_cells $inst]]
            dict unset round_cells $inst
            incr undone
          }
        }
      }
      incr taken_back $undone
      if {$undone == 0} {
        break
      }
    }
    foreach entry $round {
      set inst [lindex $entry 0]
      if {![dict exists $round_cells $inst] && [dict get $original $inst] eq [[$inst getMaster] getName]} {
        dict unset original $inst
      }
    }
    set kept [dict size $round_cells]
    incr changed_total $kept
    puts [format "recovery: %.0f ps over the margin, %d cells changed, %d taken back, worst setup slack %.2f ps" \
      $threshold [llength $round] $taken_back [worst_slack -max]]
  }

  # A slower cell can leave its net over the slew limit of Liberty (a hold cell on two macro inputs, in run I's first
  # try), so the recovery takes back its own changes at the drivers of such nets.
  for {set pass 0} {$pass < 5} {incr pass} {
    with_output_to_variable violations {report_check_types -max_slew -max_capacitance -violators}
    set undone 0
    foreach line [split $violations \n] {
      set name [lindex $line 0]
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      }
      if {[llength $pin] != 1} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
        set inst [sta::sta_to_db_inst [$driver instance]]
        if {$inst ne "NULL" && [dict exists $original $inst]} {
          $inst swapMaster [$db findMaster [dict get $original $inst]]
          dict unset original $inst
          incr undone
        }
      }
    }
    puts "recovery: $undone changes taken back at nets over a slew or capacitance limit"
    if {$undone == 0} {
      break
    }
  }
  return [dict size $original]
}
