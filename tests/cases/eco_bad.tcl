# Faults for the revision check: each must fail its own item of scripts/check_eco.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lambda macro moved one micron west
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_lambda* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - $dbu}] $y
    $inst setPlacementStatus FIRM
  }
}

# One M9 strap of VDD gone
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
      odb::dbSBox_destroy $box
      break
    }
  }
  break
}

# A new clock buffer, and a HEIGHT register on a net of its own
set flop [$block findInst {u_regs.height_q\[0\]$_DFFE_PP_}]
set clock [odb::dbNet_create $block fault_clock]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $clock
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] clkbuf_fault]
[$buffer findITerm Y] connect $clock

# A window register whose scan input is left open
set flop [$block findInst {u_window_addr.stopped$_DFFE_PP_}]
[$flop findITerm SI] disconnect
