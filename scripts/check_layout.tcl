# Routed database against CI's layout rules and the open items of signoff/pending
# CHECK_DB: the routed .odb (default build/spce/final/spce.odb), CHECK_SPEF: its parasitics (default beside it),
# CHECK_DRC: the router's report (default build/spce/close/drc.rpt), CHECK_PENDING: the open items,
# CHECK_OUT: a folder for the reports, CHECK_EDIT: a script applied first, for tests, CHECK_SDC: constraints read
# after the flow's, such as the row-clamping revision's, CHECK_ROOM: 0 where the room for the row clamp is filled.
source [file join [file dirname [info script]] check_setup.tcl]
set database [setting CHECK_DB [file join $build_dir final $design.odb]]
set spef_file [setting CHECK_SPEF "[file rootname $database].spef"]
set drc_report [setting CHECK_DRC [file join $build_dir close drc.rpt]]
set pending_file [setting CHECK_PENDING [file join $project_dir signoff pending]]
set out_dir [setting CHECK_OUT [file join $build_dir checks]]
set edit_script [setting CHECK_EDIT ""]
file mkdir $out_dir

# Open items
# A failing item passes as open only under a row of the pending list whose key is the item's name.
set pending [dict create]
set stream [open $pending_file]
foreach line [split [read $stream] \n] {
  if {[regexp {^(layout_\S+)\s+(.*)$} $line -> key reason]} {
    dict set pending $key $reason
  }
}
close $stream

set failures 0
set open_items 0
set failed_items {}
proc short {path} {
  file join {*}[lrange [file split $path] end-1 end]
}
proc first_few {items} {
  expr {[llength $items] == 0 ? "" : " ([join [lrange $items 0 2] {, }][expr {[llength $items] > 3 ? ", ..." : ""}])"}
}
# An item that can't be judged fails whatever the pending list says.
proc judge {name ok detail {judged 1}} {
  global failures open_items failed_items pending
  if {$ok} {
    set verdict ok
  } else {
    lappend failed_items $name
    if {$judged && [dict exists $pending $name]} {
      set verdict open
      incr open_items
    } else {
      set verdict FAIL
      incr failures
    }
  }
  puts [format "%-4s %-20s %s" $verdict $name $detail]
}

# Libraries at both corners, then the database
define_corners {*}[dict keys $corner_libraries]
set library_dir [file join $platform_dir lib NLDM]
dict for {corner process} $corner_libraries {
  foreach vt $vt_tags {
    set vt_name [dict get $vt_names $vt]
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
      regexp {^(\w+)_(\d+\.lib.*)$} $group -> kind suffix
      read_liberty -corner $corner [file join $library_dir asap7sc7p5t_${kind}_${vt_name}_${process}_nldm_$suffix]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner [file join $library_dir $macro.lib]
  }
}
read_db $database
if {$edit_script ne ""} {
  source $edit_script
}

# The layout tool's own checks come from the hooks, as in the flow's stages.
set stage check
if {[info exists ::env(SPCE_LAYOUT_HOOKS)]} {
  source $::env(SPCE_LAYOUT_HOOKS)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Legal placement
set placement_report [file join $out_dir placement.rpt]
file delete $placement_report
set placement_ok [expr {![catch {check_placement -report_file_name $placement_report}]}]
if {[file exists $placement_report] && [file size $placement_report] > 0} {
  set placement_ok 0
}
judge layout_placement $placement_ok \
  [expr {$placement_ok ? "check_placement is clean" : "check_placement found faults, in [short $placement_report]"}]

# Macros placed and inside the core
set core [$block getCoreArea]
set macro_count 0
set astray {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  set box [$inst getBBox]
  set placed [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] \
    && [$box yMax] <= [$core yMax]}]
  if {!$placed || !$inside} {
    lappend astray [format "%s (%s at %.2f %.2f)" [$inst getName] [$inst getPlacementStatus] \
      [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
  }
}
judge layout_macros [expr {$macro_count > 0 && [llength $astray] == 0}] \
  "$macro_count macros, [llength $astray] unplaced or outside the core[first_few $astray]"

# Regions and the room for the row clamp
# The revision has filled the room, so its check leaves the room out (CHECK_ROOM 0).
source [file join [file dirname [info script]] region_check.tcl]
set region_items {members layout_region_members density layout_region_density}
if {[setting CHECK_ROOM 1]} {
  lappend region_items room layout_clamp_room
}
judge_regions $region_items

# Utilization against the outline
# The core must be the frozen outline once config.tcl gives it, and the final cells, taps and macros must leave
# the same routing room as at placement (at most 80% of the core). Filler and decap cells only fill the gaps.
set cell_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr cell_count
  if {[string match *_SL $name]} {
    incr slvt_count
  }
}
set core_width_um [expr {[$core dx] / $dbu}]
set core_height_um [expr {[$core dy] / $dbu}]
set utilization [expr {$cell_area / ($core_width_um * $core_height_um)}]
set outline_ok 1
set outline_note "no frozen outline in config.tcl"
if {$core_width ne ""} {
  set outline_ok [expr {abs($core_width_um - $core_width) < 0.01 && abs($core_height_um - $core_height) < 0.01}]
  set outline_note [format "frozen outline %.2f x %.2f um" $core_width $core_height]
}
judge layout_utilization [expr {$outline_ok && $utilization <= 0.80}] \
  [format "core %.2f x %.2f um (%s), %.1f %% used by cells, taps and macros" $core_width_um $core_height_um \
    $outline_note [expr {100 * $utilization}]]

# Threshold voltage mix: SLVT at most 25% of the logic cells
set slvt_share [expr {$cell_count == 0 ? 1.0 : double($slvt_count) / $cell_count}]
judge layout_slvt_share [expr {$cell_count > 0 && $slvt_share <= 0.25}] \
  [format "%d of %d logic cells SLVT (%.1f %%), limit 25 %%" $slvt_count $cell_count [expr {100 * $slvt_share}]]

# Supply pins of every instance, on a net of their kind
set supply_pins [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict lappend supply_pins [$master getName] [list [$mterm getName] [$mterm getSigType]]
      }
    }
  }
}
set loose {}
set supply_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $supply_pins $master]} {
    continue
  }
  foreach pin [dict get $supply_pins $master] {
    lassign $pin pin_name kind
    incr supply_count
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose "[$inst getName]/$pin_name"
    }
  }
}
judge layout_supply_pins [expr {$supply_count > 0 && [llength $loose] == 0}] \
  "[llength $loose] of $supply_count supply pins off a net of their kind[first_few $loose]"

# Each supply net joined up, from the block pins down to the rails
set grid_faults {}
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets [$net getName]
    set error_file [file join $out_dir grid_[$net getName].rpt]
    file delete $error_file
    if {[catch {check_power_grid -net [$net getName] -error_file $error_file}]} {
      lappend grid_faults [$net getName]
    }
  }
}
judge layout_power_grid [expr {[llength $supply_nets] > 0 && [llength $grid_faults] == 0}] \
  "[llength $grid_faults] of [llength $supply_nets] supply nets broken[first_few $grid_faults]"

# Signal nets without wires
set unrouted {}
set signal_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getTermCount] < 2} {
    continue
  }
  incr signal_count
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
judge layout_unrouted [expr {$signal_count > 0 && [llength $unrouted] == 0}] \
  "[llength $unrouted] of $signal_count signal nets without wires[first_few $unrouted]"

# Opens and dead ends in the wires
if {[info procs wiring_faults] eq ""} {
  judge layout_opens 0 "no wiring check: SPCE_LAYOUT_HOOKS names no file that gives one" 0
} elseif {[catch {wiring_faults} wiring]} {
  judge layout_opens 0 "the wiring check stopped, see the log" 0
} else {
  judge layout_opens [expr {$wiring == 0}] "$wiring wiring faults"
}

# Router DRC, from the routing stage's own report
# An empty report means no violation. A report with text but no violation in it can't be read.
if {[catch {open $drc_report} stream]} {
  judge layout_drc 0 "cannot read [short $drc_report]" 0
} else {
  set text [read $stream]
  close $stream
  set violations [regexp -all -line {^\s*violation type:} $text]
  if {$violations == 0 && [string trim $text] ne ""} {
    judge layout_drc 0 "no violation count in [short $drc_report]" 0
  } else {
    judge layout_drc [expr {$violations == 0}] "$violations router violations in [short $drc_report]"
  }
}

# Worst setup and hold slack at both corners, on the stage's extracted parasitics
# The flow's constraints are read as the stages after the clock tree read them.
set timing_ready [expr {![catch {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  if {[setting CHECK_SDC ""] ne ""} {
    read_sdc [setting CHECK_SDC ""]
  }
  source [file join $platform_dir setRC.tcl]
  foreach corner [dict keys $corner_libraries] {
    read_spef -corner $corner $spef_file
  }
}]}]
foreach {item side} {layout_setup_slack max layout_hold_slack min} {
  if {!$timing_ready} {
    judge $item 0 "no timing: the constraints or [file tail $spef_file] could not be read, see the log" 0
    continue
  }
  set met 1
  set judged 1
  set figures {}
  dict for {corner process} $corner_libraries {
    set slack [worst_slack -$side -corner $corner]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      lappend figures "$process no timed path"
      set judged 0
    } else {
      lappend figures [format "%s %.1f ps" $process $slack]
      set met [expr {$met && $slack >= 0}]
    }
  }
  judge $item [expr {$met && $judged}] "worst [expr {$side eq "max" ? "setup" : "hold"}] slack [join $figures {, }]" $judged
}

# Rows of the pending list with nothing failing under them must go.
dict for {key reason} $pending {
  if {$key ni $failed_items} {
    judge pending/$key 0 "row of the pending list with nothing failing under it"
  }
}

puts [expr {$failures == 0 ? "check_layout: pass, $open_items open" : "check_layout: $failures failed, $open_items open"}]
exit [expr {$failures == 0 ? 0 : 1}]
