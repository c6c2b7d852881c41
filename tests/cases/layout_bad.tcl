# Faults for the layout check, on a routed database: each must fail its own item of scripts/check_layout.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# Lambda macro pushed 5 um past the core's east edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_lambda* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 5 * $dbu}] $y
    $inst setPlacementStatus FIRM
  }
}

# A filler moved half a site off the row's grid, onto its neighbour
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 27 * $dbu / 1000}] $y
    break
  }
}

# A NAND gate whose VDD pin is taken off the supply
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

# A signal net stripped of its wire
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getTermCount] >= 2 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    break
  }
}

# A VDD shape on M3 in the die's margin, joined to nothing
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [$tech findLayer M3] [expr {$dbu / 2}] [expr {$dbu / 2}] [expr {$dbu / 2 + 72 * $dbu / 1000}] \
  [expr {$dbu * 3 / 2}] STRIPE

# A third of the logic cells moved from RVT to SLVT
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$swapped >= 40000 || [$master isBlock] || ![regexp {^(.*_ASAP7_75t)_R$} [$master getName] -> base]
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set slvt [$db findMaster ${base}_SL]
  if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
    incr swapped
  }
}

# The core's south edge raised by a fifth of its height, below the macros, so the cells crowd it
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [expr {[$core yMin] + [$core dy] / 5}] [$core xMax] [$core yMax]]

# A cost-unit register moved out of its region, and a logic cell into the room for the row clamp
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_cost.*} [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {50 * [[ord::get_db_block] getDbUnitsPerMicron]}] [expr {50 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    break
  }
}
# The revision has filled the room and taken its blockages away.
foreach blockage [lrange [[ord::get_db_block] getBlockages] 0 0] {
  set room [$blockage getBBox]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match NOR2* [[$inst getMaster] getName]]} {
      $inst setLocation [$room xMin] [$room yMin]
      break
    }
  }
}
