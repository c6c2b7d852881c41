# Change on a routed database: the edit that the stage gives, then legalisation and routing of what it touched
# The stage script sets stage, previous_stage and edit (a script) before it sources this file.
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set report_dir [file join $build_dir $stage]

# Connections and places before the edit
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set before_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_pins [$net getName] [net_pins $net]
  }
}
set before_places [dict create]
proc footprint {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} cell
  return $cell
}
foreach inst [$block getInsts] {
  dict set before_places [$inst getName] [list [$inst getLocation] [footprint $inst]]
}

# Edit
# Only new and resized cells may move, so every cell that the edit left as it was is locked around the legalisation.
remove_fillers
global_route -start_incremental
eval $edit
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_places $name]
      && [dict get $before_places $name] eq [list [$inst getLocation] [footprint $inst]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Fill goes back ahead of routing, since decap beside routed wires can break spacing
set filler_cells {}
foreach vt $vt_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $filler_cells
global_connect
check_placement

# Nets whose pins changed or moved lose their wires
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set place [list [$inst getLocation] [footprint $inst]]
      if {![dict exists $before_places [$inst getName]] || [dict get $before_places [$inst getName]] ne $place} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "$stage: [llength $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc [file join $report_dir drc.rpt]

write_db [file join $build_dir $stage $design.odb]
write_def [file join $build_dir $stage $design.def]

# Timing on extracted wires, one SPEF for both corners
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef_file [file join $build_dir $stage $design.spef]
write_spef $spef_file
foreach corner [dict keys $corner_libraries] {
  read_spef -corner $corner $spef_file
}
report_design_area
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [file join $report_dir setup.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [file join $report_dir hold.rpt]
if {[info procs stage_reports] ne ""} {
  stage_reports
}
