# Faster threshold voltages on the paths under a setup margin
# Each pass takes every cell off the clock network on a path under the margin one threshold voltage down (RVT to
# LVT, LVT to SLVT) and times again. The footprint stays, so no cell moves and no wire changes.

proc faster_step {master} {
  set name [$master getName]
  if {[regexp {^(.*)_ASAP7_75t_R$} $name -> cell]} {
    return ${cell}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $name -> cell]} {
    return ${cell}_ASAP7_75t_SL
  }
  return ""
}

proc faster_paths {margin passes} {
  set db [ord::get_db]
  set swapped 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set cells [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_clock]} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![string match clkbuf* [$inst getName]]} {
          dict set cells $inst 1
        }
      }
    }
    set count 0
    foreach inst [dict keys $cells] {
      set next [faster_step [$inst getMaster]]
      if {$next ne "" && [$db findMaster $next] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster [$db findMaster $next]
        incr count
      }
    }
    incr swapped $count
    puts [format "faster paths: pass %d, %d cells on paths under %.1f ps, %d swapped, worst setup slack %.2f ps" \
      $pass [dict size $cells] $margin $count [worst_slack -max]]
    if {$count == 0} {
      break
    }
  }
  return $swapped
}
