# Faults for the floorplan check: a bank turned away from its channel, a reference pin on the south edge,
# a chain cut between two registers, a region member outside and a cell in the room. Each must fail its own check.
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[regexp {g_bank\\?\[2\\?\]\.g_half\\?\[0\\?\]} [$inst getName]]} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}

set pin [lindex [[$block findBTerm {ref_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 200000 0 [expr {200000 + $width}] $height

set cut 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$si getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      $si disconnect
      set cut 1
      break
    }
  }
  if {$cut} {
    break
  }
}

# A cost-unit register moved out of its region, and a logic cell into the room for the row clamp
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_cost.*} [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {50 * [[ord::get_db_block] getDbUnitsPerMicron]}] [expr {50 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    break
  }
}
set room [[lindex [[ord::get_db_block] getBlockages] 0] getBBox]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match NOR2* [[$inst getMaster] getName]]} {
    $inst setLocation [$room xMin] [$room yMin]
    break
  }
}
