# Placement regions and their members
# A region holds a unit: its registers and clock gates, and the logic of their fan-in cones back to registers,
# ports and macros. A sink is an input of a register, clock gate or macro, or an output port, and belongs to the
# region whose patterns match its name. A logic cell is a member when every sink that its output reaches through
# logic belongs to that one region. A cell shared with the cone of anything outside stays free of every region,
# so the fence is crossed only by nets that the data flow crosses anyway.

proc sequential_master {master} {
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}
}

proc region_of_name {name} {
  global regions
  dict for {region patterns} $regions {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $region
      }
    }
  }
  return ""
}

# Members of every region, as a dict of region name to instances. Macros that match a region are left out, since
# they are placed by the floorplan.
proc region_members {block} {
  global regions
  set seeds [dict create]
  set members [dict create]
  dict for {region patterns} $regions {
    dict set members $region {}
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![sequential_master $master]} {
      continue
    }
    set region [region_of_name [$inst getName]]
    if {$region ne "" && ![$master isBlock]} {
      dict lappend members $region $inst
    }
    set class [expr {$region eq "" ? "outside" : $region}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SI SE}} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict lappend seeds $class $net
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set region [region_of_name [$bterm getName]]
    dict lappend seeds [expr {$region eq "" ? "outside" : $region}] [$bterm getNet]
  }

  # Backward walk from each class of sinks, through logic only
  dict for {class nets} $seeds {
    set stack $nets
    while {[llength $stack] > 0} {
      set net [lindex $stack end]
      set stack [lreplace $stack end end]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[sequential_master [$driver getMaster]] || [info exists reached($class,$driver)]} {
          continue
        }
        set reached($class,$driver) 1
        lappend classes($driver) $class
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend stack [$input getNet]
          }
        }
      }
    }
  }
  foreach inst [array names classes] {
    set class [lsort -unique $classes($inst)]
    if {[llength $class] == 1 && $class ne "outside"} {
      dict lappend members $class $inst
    }
  }
  return $members
}

proc repeater_master {master} {
  regexp {^(BUF|INV|CKINV|HB)} [$master getName]
}

proc inside_region {inst region} {
  set place [$inst getBBox]
  foreach box [$region getBoundaries] {
    if {[$place xMin] >= [$box xMin] && [$place xMax] <= [$box xMax] && [$place yMin] >= [$box yMin]
        && [$place yMax] <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Brings every region's group up to its members after a step that added or removed cells. A new register or logic
# gate of a unit's cone joins its region wherever it stands. A new buffer or inverter joins only if the step put it
# inside the region, together with clock and scan buffers whose every load is a member there: a repeater that the
# repair put halfway along a net into a region must stay where it was put, or it mends nothing. Members that have
# come to be shared with another cone leave.
proc update_region_groups {} {
  set block [ord::get_db_block]
  set members [region_members $block]
  set added 0
  set removed 0
  foreach region [$block getRegions] {
    set name [$region getName]
    set group [lindex [$region getGroups] 0]
    foreach inst [dict get $members $name] {
      set wanted($inst) 1
    }
    foreach inst [$group getInsts] {
      if {![info exists wanted($inst)] && !([repeater_master [$inst getMaster]] && [inside_region $inst $region])} {
        $group removeInst $inst
        incr removed
      }
    }
    foreach inst [dict get $members $name] {
      if {[$inst getGroup] eq "NULL" && (![repeater_master [$inst getMaster]] || [inside_region $inst $region])} {
        $group addInst $inst
        incr added
      }
    }
    array unset wanted

    # Repeaters outside the cones, from the loads up
    set joined 1
    while {$joined > 0} {
      set joined 0
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || ![repeater_master [$inst getMaster]] || ![inside_region $inst $region]} {
          continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
          continue
        }
        set inside 1
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          if {[$iterm isInputSignal] && [$load getGroup] ne $group
              && !([[$load getMaster] isBlock] && [inside_region $load $region])} {
            set inside 0
            break
          }
        }
        if {$inside} {
          $group addInst $inst
          incr added
          incr joined
        }
      }
    }
    puts "regions: $name holds [llength [$group getInsts]] cells"
  }
  puts "regions: $added cells joined, $removed left"
}
