# Placed design and flow settings against the floorplan and scan targets
# CHECK_DB: the placed .odb or .def (default build/spce/place/spce.odb); CHECK_EDIT: a script applied first, for tests.
source [file join [file dirname [info script]] .. flow config.tcl]

set database [file join $build_dir place $design.odb]
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
if {[file extension $database] eq ".def"} {
  read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
  foreach vt $vt_tags {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach macro $macro_masters {
    read_lef [file join $platform_dir lef $macro.lef]
  }
  read_def $database
} else {
  read_db $database
}
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
# Open items
# A failing item passes as open only under a row of the pending list named floorplan_ and the item's name.
set pending [dict create]
set stream [open [file join $project_dir signoff pending]]
foreach line [split [read $stream] \n] {
  if {[regexp {^floorplan_(\S+)\s+(.*)$} $line -> key reason]} {
    dict set pending $key $reason
  }
}
close $stream

set failures 0
set open_items 0
set failed_items {}
# An item that can't be judged fails whatever the pending list says.
proc judge {name ok detail {judged 1}} {
  global failures open_items failed_items pending
  set verdict ok
  if {!$ok} {
    lappend failed_items $name
    if {$judged && [dict exists $pending $name]} {
      set verdict open
      incr open_items
    } else {
      set verdict FAIL
      incr failures
    }
  }
  puts [format "%-4s %-28s %s" $verdict $name $detail]
}
proc microns {value} {
  global dbu
  expr {$value / $dbu}
}

# Flow settings
judge settings/utilization [expr {$target_utilization == 0.62}] "starting utilization $target_utilization"
judge settings/aspect [expr {$aspect_ratio == 1.4}] "aspect ratio $aspect_ratio"
lassign [split $signal_layers -] low high
judge settings/signal_layers [expr {$low in {M1 M2} && $high eq "M7"}] "signals on $signal_layers"
lassign [split $clock_layers -] low high
judge settings/clock_layers [expr {$high eq "M7"}] "clock trunk on $clock_layers"
judge settings/chains [expr {$scan_chain_count == 16 && $scan_pclk_chain == 15}] "$scan_chain_count chains, pclk on $scan_pclk_chain"
set layer_names [lmap level {1 2 3 4 5 6 7 8 9} {[[[ord::get_db] getTech] findRoutingLayer $level] getName}]
judge design/routing_layers [expr {[$block getMaxRoutingLayer] == 7}] "top routing layer [lindex $layer_names [$block getMaxRoutingLayer]-1]"

# Outline and utilization
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set aspect [expr {double([$die dx]) / [$die dy]}]
judge outline/aspect [expr {abs($aspect - 1.4) <= 0.05}] [format "die %.2f x %.2f um, %.3f:1" [microns [$die dx]] [microns [$die dy]] $aspect]
set report [file join [file dirname $database] .. floorplan floorplan.rpt]
if {[file exists $report]} {
  set figures [dict create {*}[read [open $report]]]
  set taps 0.0
  foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
      set taps [expr {$taps + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
  }
  set start [expr {([dict get $figures cell_area] + $taps + [dict get $figures macro_area]) / $core_area}]
  judge outline/start_utilization [expr {abs($start - 0.62) <= 0.01}] [format "%.1f %% at the floorplan" [expr {100 * $start}]]
} else {
  judge outline/start_utilization 0 "no floorplan report $report" 0
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
judge outline/placed_utilization [expr {$area / $core_area <= 0.80}] [format "%.1f %% placed (cells, taps and macros)" [expr {100 * $area / $core_area}]]

# Macros: count, orientation, edges and the channel their pins face
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
judge macros/count [expr {[llength $macros] == 23}] "[llength $macros] macros"
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
set index {\\?\[(\d+)\\?\]}
foreach inst $macros box $boxes {
  set name [$inst getName]
  lassign $box x0 y0 x1 y1
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set channel 0.0
  if {[regexp "g_bank${index}" $name -> bank]} {
    set kind bank
    set channel $bank_channel
    set want [expr {$bank % 2 == 0 ? "MY" : "R0"}]
    set edge_ok [expr {abs($y1 - $core_y1) < 0.05 || abs($y1 + ($y1 - $y0) + $stack_gap - $core_y1) < 0.05}]
  } elseif {[regexp "g_part${index}" $name -> part]} {
    set kind ctu
    set channel $ctu_channel
    set want [expr {$part == 0 ? "MY" : "R0"}]
    set edge_ok [expr {$x1 < $core_x0 + 0.5 * ($core_x1 - $core_x0) && $y0 - $core_y0 >= 20.0}]
  } elseif {[regexp {u_sums} $name]} {
    set kind sums
    set channel $sums_channel
    regexp "g_half${index}" $name -> half
    set want [expr {$half == 0 ? "MY" : "R0"}]
    set edge_ok [expr {abs($y1 - $core_y1) < 0.05 && $x0 < $core_x0 + 50.0}]
  } else {
    set kind lambda
    set want R0
    set edge_ok [expr {abs($x1 - $core_x1) < 0.05}]
  }
  judge macros/$kind/[$inst getId] [expr {$orient eq $want && $edge_ok && $status in {FIRM LOCKED COVER}}] \
    "$name $orient $status at [format {%.2f %.2f} $x0 $y0]"

  # The pin edge (west for R0, east for MY) must face an open channel
  if {$channel > 0} {
    set face [expr {$orient eq "MY" ? [list $x1 $y0 [expr {$x1 + $channel - 0.01}] $y1] : [list [expr {$x0 - $channel + 0.01}] $y0 $x0 $y1]}]
    set clear 1
    foreach other $boxes {
      if {$other ne $box && [overlaps $face $other]} {
        set clear 0
      }
    }
    judge macros/channel/[$inst getId] $clear [format "%.1f um channel at the pins of %s" $channel $name]
  }
}

# Halos: no row and no placed cell within the halo of a macro
set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_box [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  foreach macro $boxes {
    lassign $macro x0 y0 x1 y1
    set halo [list [expr {$x0 - $macro_halo + 0.01}] [expr {$y0 - $macro_halo + 0.01}] [expr {$x1 + $macro_halo - 0.01}] [expr {$y1 + $macro_halo - 0.01}]]
    if {[overlaps $row_box $halo]} {
      incr intruders
    }
  }
}
judge halos/rows [expr {$intruders == 0}] "$intruders rows inside a $macro_halo um halo"

# Regions and the room for the row clamp
source [file join [file dirname [info script]] region_check.tcl]
judge_regions {members regions/members density regions/density room keepout/clamp_free}

# Pins by edge
set edges {ref_* top job_* left src_* left res_* right apb_* bottom clk bottom rst_n bottom pclk bottom presetn bottom scan_* bottom}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach {pattern edge} $edges {
    if {[string match $pattern $name]} {
      break
    }
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set actual [expr {$x <= [$die xMin] + 100 ? "left" : $x >= [$die xMax] - 100 ? "right" : $y >= [$die yMax] - 100 ? "top" : "bottom"}]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {$actual ne $edge || [$layer getRoutingLevel] > 7} {
    lappend misplaced "$name ($actual [$layer getName])"
  }
  if {$name eq "clk"} {
    judge pins/clk_corner [expr {$edge eq $actual && [microns [expr {$x - [$die xMin]}]] <= 10.0}] [format "clk %.2f um from the southwest corner" [microns [expr {$x - [$die xMin]}]]]
  }
}
judge pins/edges [expr {[llength $misplaced] == 0}] "[llength $misplaced] off their edge: [lrange $misplaced 0 4]"

# Scan chains
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach pin {CLK A} {
        set input [[$iterm getInst] findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          return [clock_root [$input getNet]]
        }
      }
    }
  }
  return ""
}
# Next register of a chain: the SI pin on this net, or behind buffers and inverters on it
proc next_register {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          set found [next_register [$term getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [reaches_port [$term getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Port or register behind buffers and inverters that drives a net
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        return [driver_of [[$inst findITerm A] getNet]]
      }
      return [list cell $inst]
    }
  }
  return {}
}
proc driven_by_port {net port} {
  expr {$net ne "NULL" && [driver_of $net] eq [list port $port]}
}
# A synchroniser's first stage takes an asynchronous reset port or another clock's register
proc first_stage {register} {
  lassign [driver_of [[$register findITerm D] getNet]] kind source
  if {$kind eq "port"} {
    return [expr {$source in {rst_n presetn}}]
  }
  if {$kind eq "cell" && [string match SDF* [[$source getMaster] getName]]} {
    return [expr {[clock_root [[$source findITerm CLK] getNet]] ne [clock_root [[$register findITerm CLK] getNet]]}]
  }
  return 0
}

set registers {}
set plain {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match SDF* $cell]} {
    lappend registers $inst
  } elseif {[regexp {^DFF|^DHL|^DLL} $cell]} {
    lappend plain [$inst getName]
  }
}
judge scan/all_scan [expr {[llength $plain] == 0}] "[llength $registers] scan flops, [llength $plain] others [lrange $plain 0 2]"
set seen [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [expr {$chain == 15 ? "pclk" : "clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set wrong 0
  set last ""
  set register [expr {$net eq "NULL" ? "" : [next_register $net]}]
  while {$register ne "" && ![dict exists $seen $register]} {
    dict set seen $register $chain
    incr length
    if {[clock_root [[$register findITerm CLK] getNet]] ne $clock} {
      incr wrong
    }
    set last $register
    set register [next_register [[$register findITerm QN] getNet]]
  }
  set ends [expr {$last ne "" && [reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]}]
  set first_stage [expr {$last ne "" && [first_stage $last]}]
  judge scan/chain_$chain [expr {$length > 0 && $wrong == 0 && $ends && !$first_stage}] \
    "$length registers on $clock, $wrong on another clock, ends at scan_out: $ends, last [expr {$last eq "" ? "none" : [$last getName]}]"
}
judge scan/coverage [expr {[dict size $seen] == [llength $registers]}] "[dict size $seen] of [llength $registers] scan flops in a chain"
set enable_missing {}
foreach inst $registers {
  if {![driven_by_port [[$inst findITerm SE] getNet] scan_en]} {
    lappend enable_missing "[$inst getName] ([driver_of [[$inst findITerm SE] getNet]])"
  }
}
judge scan/enable [expr {[llength $enable_missing] == 0}] \
  "[llength $enable_missing] scan flops with SE off the scan_en tree [lrange $enable_missing 0 1]"

# Rows of the pending list with nothing failing under them must go.
dict for {key reason} $pending {
  if {$key ni $failed_items} {
    judge pending/$key 0 "row of the pending list with nothing failing under it"
  }
}

puts [expr {$failures == 0 ? "check_floorplan: pass, $open_items open" : "check_floorplan: $failures failed, $open_items open"}]
exit [expr {$failures == 0 ? 0 : 1}]
