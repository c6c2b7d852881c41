# Placement regions and the row-clamping room, for the floorplan and layout checks
# judge_regions NAMES: NAMES maps members, density and room to the item names of the calling check, whose judge
# proc gives the verdicts. Without a room entry the room is not judged. Every register, clock gate and logic gate of
# a region's cones must stand inside it. Buffers and inverters of the cones may stand outside, since the repair puts
# repeaters along the nets that enter a region.
source [file join [file dirname [info script]] .. flow regions.tcl]

proc inside_box {cell box} {
  expr {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]}
}
proc physical_cell {master} {
  regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]
}

proc judge_regions {names} {
  global regions
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set members [region_members $block]
  set figures [dict create]

  # Each configured region: its box, its members by query, and what stands in it
  dict for {name patterns} $regions {
    set region [$block findRegion $name]
    if {$region eq "NULL" || [llength [$region getBoundaries]] != 1} {
      judge [dict get $names members]/$name 0 "no region $name with one box in the database"
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    set inside 0
    set outside {}
    set repeaters_outside 0
    set member_area 0.0
    foreach inst [dict get $members $name] {
      set master [$inst getMaster]
      if {[inside_box [$inst getBBox] $box]} {
        incr inside
        set member_area [expr {$member_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
      } elseif {[repeater_master $master]} {
        incr repeaters_outside
      } else {
        lappend outside [$inst getName]
      }
    }
    set others 0
    set row_area 0.0
    foreach row [$block getRows] {
      set rect [$row getBBox]
      set x0 [expr {max([$rect xMin], [$box xMin])}]
      set x1 [expr {min([$rect xMax], [$box xMax])}]
      set y0 [expr {max([$rect yMin], [$box yMin])}]
      set y1 [expr {min([$rect yMax], [$box yMax])}]
      if {$x1 > $x0 && $y1 > $y0} {
        set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
      }
    }
    foreach blockage [$block getBlockages] {
      set rect [$blockage getBBox]
      if {![$blockage isSoft] && [inside_box $rect $box]} {
        set row_area [expr {$row_area - [$rect dx] * [$rect dy] / $dbu / $dbu}]
      }
    }
    set group [lindex [$region getGroups] 0]
    set stray 0
    if {$group ne ""} {
      foreach inst [$group getInsts] {
        if {![inside_box [$inst getBBox] $box]} {
          incr stray
        }
      }
    }
    set count [llength [dict get $members $name]]
    set density [expr {$row_area > 0 ? $member_area / $row_area : 0.0}]
    set detail [format "%d of %d members inside %.2f %.2f %.2f %.2f um, %d repeaters on the way in, %d group cells outside, %.0f um2 at %.1f %% of its rows" \
      $inside $count [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] \
      [expr {[$box yMax] / $dbu}] $repeaters_outside $stray $member_area [expr {100 * $density}]]
    if {[llength $outside] > 0} {
      append detail ", outside: [join [lrange $outside 0 2] {, }][expr {[llength $outside] > 3 ? ", ..." : ""}]"
    }
    judge [dict get $names members]/$name [expr {$inside > 0 && [llength $outside] == 0 && $stray == 0}] $detail
    judge [dict get $names density]/$name [expr {$inside > 0 && $density <= 0.80}] \
      [format "members fill %.1f %% of the region's rows, at most 80 %%" [expr {100 * $density}]]
  }

  # Row-clamping room: the blockages under the north row, with no base cell in them
  if {![dict exists $names room]} {
    return
  }
  set rooms [$block getBlockages]
  if {[llength $rooms] == 0} {
    judge [dict get $names room] 0 "no blockage marks the room for the row clamp"
    return
  }
  set x0 [tcl::mathfunc::min {*}[lmap blockage $rooms {[$blockage getBBox] xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap blockage $rooms {[$blockage getBBox] yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap blockage $rooms {[$blockage getBBox] xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap blockage $rooms {[$blockage getBBox] yMax}]]
  set base {}
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {![[$inst getMaster] isBlock] && ![physical_cell [$inst getMaster]]
        && [$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      lappend base [$inst getName]
    }
  }
  set detail [format "%d base cells in the room %.2f %.2f %.2f %.2f um" [llength $base] \
    [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
  if {[llength $base] > 0} {
    append detail " ([join [lrange $base 0 2] {, }][expr {[llength $base] > 3 ? ", ..." : ""}])"
  }
  judge [dict get $names room] [expr {[llength $base] == 0}] $detail
}
