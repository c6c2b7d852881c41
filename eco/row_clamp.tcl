# Row clamping on the routed base database
# The edit adds the HEIGHT register, the window row and the last valid row of each slot beside job control, and the
# stop of the window counters beside the window address generator. Every base object is found by its register name or
# its pin, and the new logic is written out cell by cell, because the scan flops give their values inverted (QN only)
# and each inverter costs a cell against the change's bill.

set dbu [$block getDbUnitsPerMicron]
set lib_vt R

# The change may add at most this many cells, repair buffers included (the revision's goal).
set cell_limit 200
proc logic_cells {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
set base_cells [logic_cells $block]

# Base registers by name
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
    dict set registers $register $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "eco: no register $name in the base database"
  }
  dict get $registers $name
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc q_n {name} {
  pin_net [register $name] QN
}

proc d_net {name} {
  pin_net [register $name] D
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# New cells and nets
# Register names keep the escaped brackets of the base netlist, so that they pair with the synthesized RTL's.
proc flop_name {name} {
  string map {[ \\[ ] \\]} $name
}

set added {}
set eco_nets [dict create]

proc net {name} {
  global block eco_nets
  if {![dict exists $eco_nets $name]} {
    set net [$block findNet eco_net_$name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block eco_net_$name]
    }
    dict set eco_nets $name $net
  }
  dict get $eco_nets $name
}

# cell NAME MASTER GROUP PIN NET ... connects each pin to a base net (an odb object) or to a new net (a name)
proc cell {name master group args} {
  global block lib_vt added
  set master_object [[ord::get_db] findMaster ${master}_ASAP7_75t_$lib_vt]
  if {$master_object eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $block $master_object $name]
  foreach {pin target} $args {
    if {[string match _* $target] || [string match "*Net*" $target]} {
      set object $target
    } else {
      set object [net $target]
    }
    [$inst findITerm $pin] connect $object
  }
  lappend added [list $inst $group]
  return $inst
}

# An inverted base net: the output of an inverter that the base already has on it, or of a new one
proc inverse {net name group} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INVx* [[$inst getMaster] getName]]} {
      lappend ::reused_inverters [list $name [$inst getName]]
      return [pin_net $inst Y]
    }
  }
  cell eco_$name INVx1 $group A $net Y $name
  return [net $name]
}

# Moves a load pin from its net to a new one
proc move_pin {inst pin target} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [net $target]
}

# Register file
# The core reset's second stage holds the synchronized rst_n, so its inverted output is the reset itself.
set rst [q_n u_core_reset.stage2]
set rst_n [inverse $rst rst_n regs]
set pending_n [q_n u_regs.pending]
set write_n [q_n u_regs.write_q]
for {set i 0} {$i < 10} {incr i} {
  set addr_n($i) [q_n "u_regs.addr_q\[$i\]"]
}

# Word 8: addr_q[3] alone of the ten bits is set
cell eco_word_high AND5x1 regs A $addr_n(9) B $addr_n(8) C $addr_n(7) D $addr_n(6) E $addr_n(5) Y word_high
cell eco_word_low AND4x1 regs A $addr_n(4) B $addr_n(2) C $addr_n(1) D $addr_n(0) Y word_low
cell eco_word_pending NOR2x1 regs A $pending_n B $addr_n(3) Y word_pending
cell eco_height_access AND3x1 regs A word_pending B word_high C word_low Y height_access
cell eco_height_access_n NAND3x1 regs A word_pending B word_high C word_low Y height_access_n
cell eco_height_write NOR2x1 regs A height_access_n B $write_n Y height_write
cell eco_height_write_n OR2x2 regs A height_access_n B $write_n Y height_write_n

# HEIGHT: hold, write or reset in one cell a bit. The even bits are also needed true by the subtraction below.
for {set i 0} {$i < 13} {incr i} {
  cell [flop_name "u_regs.height_q\[$i\]\$_DFFE_PP_"] SDFHx2 regs D height_d$i QN height_n$i
  cell eco_height_next$i AOI221x1 regs A1 height_write A2 [q_n "u_regs.wdata_q\[$i\]"] \
    B1 height_write_n B2 height_n$i C $rst Y height_d$i
  set rdata_flop [register "u_regs.apb_rdata\[$i\]"]
  set rdata_in [pin_net $rdata_flop D]
  if {$i % 2 == 0} {
    cell eco_height$i INVx2 regs A height_n$i Y height$i
    cell eco_rdata$i AO21x1 regs A1 height_access A2 height$i B $rdata_in Y rdata$i
  } else {
    cell eco_rdata_term$i NOR2x1 regs A height_access_n B height_n$i Y rdata_term$i
    cell eco_rdata$i OR2x2 regs A $rdata_in B rdata_term$i Y rdata$i
  }
  move_pin $rdata_flop D rdata$i
}

# The base answers word 8 with an error, and HEIGHT is no error
set error_flop [register u_regs.apb_err]
cell eco_error AND2x2 regs A [pin_net $error_flop D] B height_access_n Y error
move_pin $error_flop D error

# Window row, from the job word bits that the base leaves unread, through port buffers
# The count sits beside the register file, which run H places 220 um from the job pins (run G: 130 um). A BUFx2
# broke the slew limit over that distance and the repair added a buffer to each of the 14 nets, so the port buffers
# are BUFx6f.
for {set i 0} {$i < 14} {incr i} {
  set port [$block findBTerm "job_data\[[expr {50 + $i}]\]"]
  if {$port eq "NULL"} {
    error "eco: no port job_data\[[expr {50 + $i}]\]"
  }
  cell eco_window_row$i BUFx6f "port $i" A [$port getNet] Y window_row$i
}

# Rows left: height + ~window_row, 15 bits
# The full adders give inverted outputs, so their stages alternate: odd stages take ~height, window_row and the
# inverted carry, even stages height, ~window_row and the carry. Height comes inverted from its registers and true
# from the inverters above; window_row comes true from its port buffers and inverted from inverters here.
cell eco_rows_left0 XOR2x2 count A height_n0 B window_row0 Y rows_left0
cell eco_carry_n1 OR2x2 count A height_n0 B window_row0 Y carry_n1
for {set i 1} {$i < 13} {incr i} {
  if {$i % 2 == 1} {
    cell eco_adder$i FAx1 count A height_n$i B window_row$i CI carry_n$i CON carry[expr {$i + 1}] SN rows_left$i
  } else {
    cell eco_window_row_n$i INVx1 count A window_row$i Y window_row_n$i
    cell eco_adder$i FAx1 count A height$i B window_row_n$i CI carry$i CON carry_n[expr {$i + 1}] SN rows_left_n$i
  }
}
cell eco_rows_left13 XOR2x2 count A window_row13 B carry_n13 Y rows_left13
cell eco_window_row_n13 INVx1 count A window_row13 Y window_row_n13
cell eco_positive NAND2x1 count A window_row_n13 B carry_n13 Y positive

# Last valid row, inverted for the slot store: 15 for height 0 or more than 15 rows left, 0 when none is left
cell eco_zero_low AND5x1 count A height_n0 B height_n1 C height_n2 D height_n3 E height_n4 Y zero_low
cell eco_zero_middle AND5x1 count A height_n5 B height_n6 C height_n7 D height_n8 E height_n9 Y zero_middle
cell eco_zero_high AND3x1 count A height_n10 B height_n11 C height_n12 Y zero_high
cell eco_height_zero AND3x1 count A zero_low B zero_middle C zero_high Y height_zero
cell eco_high_odd NOR3x1 count A rows_left5 B rows_left7 C rows_left9 Y high_odd
cell eco_high_top NOR2x1 count A rows_left11 B rows_left13 Y high_top
cell eco_high_even AND5x1 count A rows_left_n4 B rows_left_n6 C rows_left_n8 D rows_left_n10 E rows_left_n12 Y high_even
cell eco_high_set NAND3x1 count A high_odd B high_top C high_even Y high_set
cell eco_full AO21x1 count A1 positive A2 high_set B height_zero Y full
cell eco_rows_left2 INVx1 count A rows_left_n2 Y rows_left2
foreach i {0 1 2 3} {
  cell eco_last_n$i AOI21x1 count A1 positive A2 rows_left$i B full Y last_n$i
}

# Slot store, written in the cycle of the transfer into the slot of the round that starts then
# The slot decode sits beside rnd_slot and accept_q, whose outputs feed the selector's paths too.
set accept_n [q_n u_job_ctrl.accept_q]
set accept [inverse $accept_n accept slot]
set slot_n0 [q_n "u_job_ctrl.rnd_slot\[0\]"]
set slot_n1 [q_n "u_job_ctrl.rnd_slot\[1\]"]
set slot0 [inverse $slot_n0 slot0 slot]
set slot1 [inverse $slot_n1 slot1 slot]
cell eco_round_slot0 AND2x2 slot A $slot_n0 B $slot_n1 Y round_slot0
cell eco_round_slot1 AND2x2 slot A $slot0 B $slot_n1 Y round_slot1
cell eco_round_slot2 AND2x2 slot A $slot_n0 B $slot1 Y round_slot2
cell eco_round_slot3 NOR2x1 slot A $slot_n0 B $slot_n1 Y round_slot3
for {set k 0} {$k < 4} {incr k} {
  cell eco_store_write$k AND2x2 slot A $accept B round_slot$k Y store_write$k
  cell eco_store_write_n$k NAND2x1 slot A $accept B round_slot$k Y store_write_n$k
  for {set i 0} {$i < 4} {incr i} {
    cell [flop_name "u_job_ctrl.store_last_row\[$k\]\[$i\]\$_DFFE_PP_"] SDFHx1 job D store_d$k$i QN store_n$k$i
    cell eco_store_next$k$i AOI22x1 job A1 store_write$k A2 last_n$i B1 store_write_n$k B2 store_n$k$i Y store_d$k$i
  }
}

# The round's last valid row, inverted, from its slot's store
for {set i 0} {$i < 4} {incr i} {
  cell eco_stored_low$i AO222x2 window A1 round_slot0 A2 store_n0$i B1 round_slot1 B2 store_n1$i \
    C1 round_slot2 C2 store_n2$i Y stored_low$i
  cell eco_round_last_n$i AO21x1 window A1 round_slot3 A2 store_n3$i B stored_low$i Y round_last_n$i
}

# Stop at the last valid row
set start_n [q_n u_job_ctrl.rnd_start]
for {set i 0} {$i < 4} {incr i} {
  cell eco_row_differs$i XOR2x2 window A [q_n "u_window_addr.step\[$i\]"] B round_last_n$i Y row_differs$i
}
cell eco_at_last_n OR4x1 window A row_differs0 B row_differs1 C row_differs2 D row_differs3 Y at_last_n
cell eco_first_only AND4x1 window A round_last_n0 B round_last_n1 C round_last_n2 D round_last_n3 Y first_only
cell eco_first_only_n INVx1 window A first_only Y first_only_n
cell eco_stopping NAND3x1 window A stopped_n B at_last_n C first_only_n Y stopping
cell eco_hold AND3x1 window A stopping B $rst_n C $start_n Y hold
cell eco_hold_n NAND3x1 window A stopping B $rst_n C $start_n Y hold_n
cell [flop_name "u_window_addr.stopped\$_DFFE_PP_"] SDFHx1 window D hold QN stopped_n

# Counters keep their value while held
foreach counter {line\[0\] line\[1\] line\[2\] row_in_line\[0\] row_in_line\[1\]} index {0 1 2 3 4} {
  set flop [register "u_window_addr.$counter"]
  set value [inverse [pin_net $flop QN] counter$index window]
  cell eco_counter_next$index AO22x1 window A1 hold A2 $value B1 hold_n B2 [pin_net $flop D] Y counter_d$index
  move_pin $flop D counter_d$index
}

# A round whose last row is 0 selects row 0 throughout
foreach index {0 1} {
  set flop [register "u_window_addr.select_delay\[0\]\[$index\]"]
  cell eco_select_next$index AND2x2 window A [pin_net $flop D] B first_only_n Y select_d$index
  move_pin $flop D select_d$index
}

# Places
# HEIGHT, its decode and read-back and the count stay beside the register file, the slot decode beside rnd_slot and
# accept_q, and the port buffers at their pins. The slot store and the stop logic go into the room that the floorplan
# left beside the window address generator. Only the count's four bits then cross the block to the store, and the
# window row comes from the west pins over about 130 um.
proc centre {names} {
  set x 0
  set y 0
  foreach name $names {
    set box [[register $name] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {round($x / [llength $names])}] [expr {round($y / [llength $names])}]
}

set targets [dict create]
dict set targets regs [centre [lmap i {0 2 4 6 8 10 12} {string cat "u_regs.apb_rdata\[" $i "\]"}]]
# The room's blockages and the M2 obstruction over it are taken away, so that the legalisation may fill it. The base
# keeps the room by hard blockages on the stretches of row between its taps.
set rooms [$block getBlockages]
if {[llength $rooms] == 0} {
  error "eco: no blockage marks the room for the change"
}
set room_x0 [tcl::mathfunc::min {*}[lmap blockage $rooms {[$blockage getBBox] xMin}]]
set room_y0 [tcl::mathfunc::min {*}[lmap blockage $rooms {[$blockage getBBox] yMin}]]
set room_x1 [tcl::mathfunc::max {*}[lmap blockage $rooms {[$blockage getBBox] xMax}]]
set room_y1 [tcl::mathfunc::max {*}[lmap blockage $rooms {[$blockage getBBox] yMax}]]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M2" && [$box xMin] < $room_x1 && [$box xMax] > $room_x0
      && [$box yMin] < $room_y1 && [$box yMax] > $room_y0} {
    odb::dbObstruction_destroy $obstruction
  }
}
foreach blockage $rooms {
  odb::dbBlockage_destroy $blockage
}
set room [list [expr {($room_x0 + $room_x1) / 2}] [expr {($room_y0 + $room_y1) / 2}]]
dict set targets job $room
dict set targets window $room
dict set targets slot [centre {u_job_ctrl.accept_q u_job_ctrl.rnd_slot[0] u_job_ctrl.rnd_slot[1]}]
dict set targets count [dict get $targets regs]

# The room lies in the fence of the window address generator, which takes only members of its group, so the cells
# placed there join that group.
set room_group ""
lassign $room room_x room_y
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    if {$room_x > [$box xMin] && $room_x < [$box xMax] && $room_y > [$box yMin] && $room_y < [$box yMax]} {
      set room_group [lindex [$region getGroups] 0]
    }
  }
}
foreach entry $added {
  lassign $entry inst group
  if {$room_group ne "" && $group in {job window}} {
    $room_group addInst $inst
  }
}
for {set i 0} {$i < 14} {incr i} {
  set pin [lindex [[$block findBTerm "job_data\[[expr {50 + $i}]\]"] getBPins] 0]
  set box [$pin getBBox]
  dict set targets "port $i" [list [expr {[$box xMax] + 3 * $dbu}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Fill and decap cells stay in place through the legalisation, so they are taken out around every target first. The
# filler placement after it fills what the new cells leave.
proc clear_fill {x y half_width half_height} {
  global block dbu
  set x0 [expr {$x - $half_width * $dbu}]
  set x1 [expr {$x + $half_width * $dbu}]
  set y0 [expr {$y - $half_height * $dbu}]
  set y1 [expr {$y + $half_height * $dbu}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1
        && [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

dict for {group target} $targets {
  if {[string match "port *" $group]} {
    clear_fill {*}$target 3.0 1.0
  } else {
    clear_fill {*}$target 10.0 6.0
  }
}

# Cells of a group start on a grid around its target, a cell every 1.5 um on every other row, and the legalisation
# that follows puts them on sites.
set counts [dict create]
foreach entry $added {
  lassign $entry inst group
  set target [dict get $targets $group]
  set index [expr {[dict exists $counts $target] ? [dict get $counts $target] : 0}]
  dict incr counts $target
  lassign $target x y
  if {![string match "port *" $group]} {
    set side 10
    set x [expr {$x + (($index % $side) - $side / 2) * 1.5 * $dbu}]
    set y [expr {$y + ($index / $side - 4) * 0.54 * $dbu}]
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}
foreach group [lsort -unique [lmap entry $added {lindex $entry 1}]] {
  if {![string match "port *" $group]} {
    puts [format "eco: %3d cells for %s" [llength [lsearch -all -index 1 -exact $added $group]] $group]
  }
}

# Legalisation of the new cells, with every cell of the base held where it stands, so that the leaves and chains
# below are chosen from the new cells' final places.
set new_names [dict create]
foreach entry $added {
  dict set new_names [[lindex $entry 0] getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Clock leaves
# Each new register joins the nearest ungated leaf whose registers the routed tree reaches within leaf_span (ps)
# before the mean: the load it adds cannot make the latest register later, and a register on a port path stays within
# sign-off's 30 ps of the mean. A leaf takes at most two.
set leaf_span 20.0
foreach corner [dict keys $corner_libraries] {
  read_spef -corner $corner [file join $build_dir $previous_stage $design.spef]
}
set sinks [get_pins -of_objects [all_registers -clock clk] -filter "is_clock==1"]
set arrivals [lmap pin $sinks {get_property $pin arrival_max_rise}]
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf*_clk [$inst getName]]} {
    continue
  }
  set gated 0
  set upstream $inst
  while {$upstream ne ""} {
    if {[string match ICG* [[$upstream getMaster] getName]]} {
      set gated 1
      break
    }
    set input [$upstream findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set source [driver [$input getNet]]
    set upstream [expr {$source eq "" ? "" : [$source getInst]}]
  }
  if {$gated} {
    continue
  }
  set net [pin_net $inst Y]
  set latest ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      set arrival [get_property [get_pins "[[$iterm getInst] getName]/CLK"] arrival_max_rise]
      set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
    }
  }
  if {$latest ne "" && $latest <= $mean_arrival && $latest >= $mean_arrival - $leaf_span} {
    lappend leaves [list $net $latest {*}[$inst getLocation]]
  }
}
puts [format "eco: %d ungated clock leaves reach their registers by the mean arrival, %.1f ps" [llength $leaves] $mean_arrival]

set new_flops {}
foreach entry $added {
  set inst [lindex $entry 0]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}

set joined [dict create]
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net latest leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {[dict exists $joined $net] && [dict get $joined $net] >= 2} {
      continue
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no ungated clock leaf left for [$flop getName]"
  }
  [$flop findITerm CLK] connect [lindex $best 0]
  dict incr joined [lindex $best 0]
  puts [format "eco: %s on %s (%.1f ps)" [$flop getName] [[lindex $best 0] getName] [lindex $best 1]]
}

# Scan chains
# Each new register goes into the chain of the nearest register on clk, right behind it: it takes that register's
# scan output and scan enable, and passes its own output to the register that followed. The chain gains one
# inversion, which the scan test reads from the netlist.
set hops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || [string match *pclk* [$clock getName]]} {
    continue
  }
  foreach iterm [[pin_net $inst QN] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend hops [list $inst $iterm {*}[$inst getLocation]]
      break
    }
  }
}

set used {}
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 0
  foreach hop $hops {
    lassign $hop previous next hop_x hop_y
    set distance [expr {abs($hop_x - $x) + abs($hop_y - $y)}]
    if {($best eq "" || $distance < $best_distance) && [lsearch -exact $used $previous] < 0} {
      set best $hop
      set best_distance $distance
    }
  }
  lassign $best previous next
  lappend used $previous
  [$flop findITerm SE] connect [pin_net $previous SE]
  [$flop findITerm SI] connect [pin_net $previous QN]
  $next disconnect
  $next connect [pin_net $flop QN]
}

# The revision's own constraints
read_sdc [file join [file dirname [info script]] row_clamp.sdc]

puts "eco: [llength $added] cells added, [llength $new_flops] of them registers"

# Bill from the routed positions
# Inverters of the base taken for an inverted register output, and the new nets whose pins lie far apart, which the
# repair stage may have to buffer. The stage stops here if the cells alone pass the limit, and the repair stage
# stops if its buffers take the sum past it.
set bill [open [file join $build_dir $stage bill.txt] w]
puts $bill [list base_cells $base_cells added [llength $added] limit $cell_limit]
if {![info exists reused_inverters]} {
  set reused_inverters {}
}
foreach entry $reused_inverters {
  puts "eco: base inverter [lindex $entry 1] taken for [lindex $entry 0]"
}
puts "eco: [llength $reused_inverters] inverters of the base taken"
dict for {name net} $eco_nets {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$length > 50.0} {
    puts [format "eco: net %s spans %.1f um over %d pins" $name $length [llength $xs]]
  }
}
close $bill
if {[llength $added] > $cell_limit} {
  error "eco: [llength $added] cells added, more than the limit of $cell_limit"
}
