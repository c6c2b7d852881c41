# Row-clamping revision against the base layout
# CHECK_DB: the database to read. With CHECK_FACTS_OUT set it is the base, whose macros, M8 and M9 grid, clock tree
# and registers are written there. Otherwise it is the revision, compared with the facts that CHECK_BASE_FACTS names.
# CHECK_EDIT: a script applied first, for tests.
source [file join [file dirname [info script]] check_setup.tcl]
set database [setting CHECK_DB [file join $build_dir eco_final $design.odb]]
set facts_out [setting CHECK_FACTS_OUT ""]
set base_facts [setting CHECK_BASE_FACTS [file join $build_dir checks_eco base_facts.tcl]]
set edit_script [setting CHECK_EDIT ""]

read_db $database
set block [ord::get_db_block]
if {$edit_script ne ""} {
  source $edit_script
}

# Facts of a layout
proc box_text {box} {
  list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc clock_cell {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match ICG* $master] || ([string match clkbuf* [$inst getName]] && [string match BUF* $master])}
}

proc facts {block} {
  set macros {}
  set clock_cells {}
  set registers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    } elseif {[clock_cell $inst]} {
      lappend clock_cells [list [$inst getName] $master {*}[$inst getLocation]]
    } elseif {[string match SDF* $master]} {
      lappend registers [$inst getName]
    }
  }
  set grid {}
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set layers [lsort -unique [lmap cut [$box getViaBoxes] {[$cut getTechLayer] getName}]]
          if {[llength [lsearch -all -inline -regexp $layers {^M[89]$}]] > 0} {
            lappend grid [list $name via $layers {*}[$box getViaXY]]
          }
        } elseif {[[$box getTechLayer] getName] in {M8 M9}} {
          lappend grid [list $name {*}[box_text $box]]
        }
      }
    }
  }
  dict create macros [lsort $macros] clock_cells [lsort $clock_cells] registers [lsort $registers] grid [lsort $grid]
}

set these [facts $block]
if {$facts_out ne ""} {
  set stream [open $facts_out w]
  puts $stream [list set base $these]
  close $stream
  puts "check_eco: facts of [llength [dict get $these registers]] registers written to $facts_out"
  exit 0
}

source $base_facts

set failures 0
proc judge {name ok detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-20s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
}

proc first_few {items} {
  expr {[llength $items] == 0 ? "" : " ([join [lrange $items 0 2] {, }][expr {[llength $items] > 3 ? ", ..." : ""}])"}
}

proc differences {before after} {
  set removed {}
  set added {}
  foreach item $before {
    if {[lsearch -sorted -exact $after $item] < 0} {
      lappend removed [lindex $item 0]
    }
  }
  foreach item $after {
    if {[lsearch -sorted -exact $before $item] < 0} {
      lappend added [lindex $item 0]
    }
  }
  list $removed $added
}

# Frozen parts
lassign [differences [dict get $base macros] [dict get $these macros]] removed added
judge eco/macros [expr {[llength $removed] + [llength $added] == 0}] \
  "[llength [dict get $these macros]] macros, [llength $removed] moved, turned or missing[first_few $removed]"

lassign [differences [dict get $base grid] [dict get $these grid]] removed added
judge eco/grid [expr {[llength $removed] + [llength $added] == 0 && [llength [dict get $base grid]] > 0}] \
  "[llength [dict get $these grid]] shapes and vias of VDD and VSS on M8 and M9, [llength $removed] gone, [llength $added] new"

lassign [differences [dict get $base clock_cells] [dict get $these clock_cells]] removed added
judge eco/clock_tree [expr {[llength $removed] + [llength $added] == 0}] \
  "[llength [dict get $these clock_cells]] clock buffers and gates, [llength $removed] changed or gone[first_few $removed], [llength $added] new[first_few $added]"

# New registers
# Each is clocked by a leaf of the base tree and stands in a scan chain: its scan input is a scan register's output,
# and its output feeds another scan register's scan input or a scan port.
set base_registers [dict get $base registers]
set new_registers {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [lsearch -sorted -exact $base_registers [$inst getName]] < 0} {
    lappend new_registers $inst
  }
}
set base_clock_cells [lmap cell [dict get $base clock_cells] {lindex $cell 0}]

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc through_buffers {net} {
  set inst [driver_inst $net]
  while {$inst ne "" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    set inst [driver_inst [[$inst findITerm A] getNet]]
  }
  return $inst
}

set off_leaf {}
set off_chain {}
foreach inst $new_registers {
  set clock [[$inst findITerm CLK] getNet]
  set leaf [expr {$clock eq "NULL" ? "" : [driver_inst $clock]}]
  if {$leaf eq "" || ![string match clkbuf_leaf* [$leaf getName]] || [lsearch -exact $base_clock_cells [$leaf getName]] < 0} {
    lappend off_leaf [$inst getName]
  }
  set scan_in [[$inst findITerm SI] getNet]
  set source [expr {$scan_in eq "NULL" ? "" : [through_buffers $scan_in]}]
  set feeds 0
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        set feeds 1
      }
    }
    foreach port [$output getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        set feeds 1
      }
    }
  }
  if {$source eq "" || ![string match SDF* [[$source getMaster] getName]] || !$feeds} {
    lappend off_chain [$inst getName]
  }
}
judge eco/new_registers [expr {[llength $new_registers] > 0}] "[llength $new_registers] registers that the base lacks"
judge eco/register_leaves [expr {[llength $new_registers] > 0 && [llength $off_leaf] == 0}] \
  "[llength $off_leaf] new registers off the base's clock leaves[first_few $off_leaf]"
judge eco/register_chains [expr {[llength $new_registers] > 0 && [llength $off_chain] == 0}] \
  "[llength $off_chain] new registers outside the scan chains[first_few $off_chain]"

puts [expr {$failures == 0 ? "check_eco: pass" : "check_eco: $failures failed"}]
exit [expr {$failures == 0 ? 0 : 1}]
