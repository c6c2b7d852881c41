# Row clamping on the routed base database
# The edit adds HEIGHT, the window row registers and the count beside the register file, port buffers at the job pins,
# a gate on hold_valid, and the ring of last valid rows and the stop of the window counters in the room beside the window
# address generator. Every base object is found by its register name or its pin, and the new logic is written out cell
# by cell, because the scan flops give their values inverted (QN only) and each inverter costs a cell against the
# change's bill.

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

# Word 8: addr_q[3] alone of the ten bits is set. The access is performed out of reset only, as every other one.
cell eco_word_high AND5x1 regs A $addr_n(9) B $addr_n(8) C $addr_n(7) D $addr_n(6) E $addr_n(5) Y word_high
cell eco_word_low AND4x1 regs A $addr_n(4) B $addr_n(2) C $addr_n(1) D $addr_n(0) Y word_low
cell eco_word_pending NOR2x1 regs A $pending_n B $addr_n(3) Y word_pending
cell eco_height_access AND4x1 regs A word_pending B word_high C word_low D $rst_n Y height_access
cell eco_height_access_n NAND4xp75 regs A word_pending B word_high C word_low D $rst_n Y height_access_n
cell eco_height_write_n OR3x4 regs A height_access_n B $write_n C $rst Y height_write_n

# Write strobe two cycles after the write, and the hold that job control puts on acceptance in both cycles
# The two registers stand beside hold_valid, whose gate must see them in the same cycle, and the strobe crosses the
# block back to HEIGHT.
cell [flop_name "u_regs.height_quiet\$_DFF_P_"] SDFHx1 hold D height_write_n QN written
cell [flop_name "u_regs.height_strobe\$_DFF_P_"] SDFHx4 hold D written QN strobe_n
cell eco_strobe INVx4 hold A strobe_n Y strobe
cell eco_height_hold_n NOR2x1 hold A written B strobe Y height_hold_n

# Read-back into a read data register
# Where the base ends the read data's logic in an AND-OR cell with room for one more pair, that cell is replaced by the
# wider one under the same name, which costs no cell and no stage on the read path. Elsewhere an AND-OR cell or an
# OR follows the base's logic.
set replaced {}
proc read_back {i height height_n} {
  global block replaced
  set flop [register "u_regs.apb_rdata\[$i\]"]
  set data [pin_net $flop D]
  set last [[driver $data] getInst]
  set kind [[$last getMaster] getName]
  if {[llength [$data getITerms]] == 2 && [regexp {^(AO21|AO32)x[0-9a-z]+_ASAP7_75t_([A-Z]+)$} $kind -> form vt]} {
    if {$height eq ""} {
      cell eco_height$i INVx1 regs A $height_n Y height$i
      set height height$i
    }
    set pins {}
    foreach iterm [$last getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set name [$last getName]
    set place [list [$last getPlacementStatus] [$last getOrient] {*}[$last getLocation]]
    odb::dbInst_destroy $last
    set wider [dict get {AO21 AO221x1 AO32 AO322x2} $form]
    set last [odb::dbInst_create $block [[ord::get_db] findMaster ${wider}_ASAP7_75t_$vt] $name]
    if {$form eq "AO21"} {
      set pins [dict create A1 [dict get $pins A1] A2 [dict get $pins A2] C [dict get $pins B] Y [dict get $pins Y] \
        B1 height_access B2 $height]
    } else {
      dict set pins C1 height_access
      dict set pins C2 $height
    }
    dict for {pin target} $pins {
      [$last findITerm $pin] connect [expr {[string match "*Net*" $target] ? $target : [net $target]}]
    }
    lassign $place status orient x y
    if {$status ne "NONE"} {
      $last setOrient $orient
      $last setLocation $x $y
      $last setPlacementStatus PLACED
    }
    lappend replaced $last
    return
  }
  if {$height ne ""} {
    cell eco_rdata$i AO21x1 regs A1 height_access A2 $height B $data Y rdata$i
  } else {
    cell eco_rdata_term$i NOR2x1 regs A height_access_n B $height_n Y rdata_term$i
    cell eco_rdata$i OR2x2 regs A $data B rdata_term$i Y rdata$i
  }
  move_pin $flop D rdata$i
}

# HEIGHT: hold, write or reset in one cell a bit. The even bits are also needed true by the subtraction below.
for {set i 0} {$i < 13} {incr i} {
  cell [flop_name "u_regs.height_q\[$i\]\$_DFFE_PP_"] SDFHx2 regs D height_d$i QN height_n$i
  cell eco_height_next$i AOI221x1 regs A1 strobe A2 [q_n "u_regs.wdata_q\[$i\]"] \
    B1 strobe_n B2 height_n$i C $rst Y height_d$i
  if {$i % 2 == 0} {
    cell eco_height$i INVx2 regs A height_n$i Y height$i
    read_back $i height$i height_n$i
  } else {
    read_back $i "" height_n$i
  }
}
puts "eco: [llength $replaced] read data cells replaced by wider ones"

# The base answers word 8 with an error, and HEIGHT is no error
set error_flop [register u_regs.apb_err]
cell eco_error AND2x2 regs A [pin_net $error_flop D] B height_access_n Y error
move_pin $error_flop D error

# Waiting job
# hold_valid keeps its base next state, gated. A job is held only once it has been at the port for a cycle with none
# held (job_seen), and none is held in the two cycles after a HEIGHT write.
set waiting [register u_job_ctrl.hold_valid]
set waiting_next [pin_net $waiting D]
set waiting_n [pin_net $waiting QN]
cell eco_job_seen_d AND2x2 hold A $waiting_next B $waiting_n Y job_seen_d
cell [flop_name "u_job_ctrl.job_seen\$_DFF_P_"] SDFHx1 hold D job_seen_d QN job_seen_n
cell eco_holdable NAND2x1 hold A $waiting_n B job_seen_n Y holdable
cell eco_waiting_next AND3x1 hold A $waiting_next B height_hold_n C holdable Y waiting_d
move_pin $waiting D waiting_d

# Window row, from the job word bits that the base leaves unread, registered beside the count
# Port buffers carry the bits the 220 um from the job pins. A register at the pin would need a hold buffer as well,
# since the port's minimum input delay is zero and no clock leaf is early enough. The registers' outputs are the
# inverted row, which is the addend of the subtraction below.
for {set i 0} {$i < 14} {incr i} {
  set port [$block findBTerm "job_data\[[expr {50 + $i}]\]"]
  if {$port eq "NULL"} {
    error "eco: no port job_data\[[expr {50 + $i}]\]"
  }
  cell eco_job_row$i BUFx6f "port $i" A [$port getNet] Y job_row$i
  cell [flop_name "u_job_ctrl.window_row\[$i\]\$_DFF_P_"] SDFHx1 count D job_row$i QN window_row_n$i
}

# Rows left: height + ~window_row, 15 bits
# The full adders give inverted outputs, so their stages alternate: odd stages take ~height, window_row and the
# inverted carry, even stages height, ~window_row and the carry. Height comes inverted from its registers and true
# from the inverters above; the window row comes inverted from its registers and true from inverters here.
cell eco_rows_left0 XNOR2x2 count A height_n0 B window_row_n0 Y rows_left0
cell eco_carry_n1 NAND2x1 count A height0 B window_row_n0 Y carry_n1
for {set i 1} {$i < 13} {incr i} {
  if {$i % 2 == 1} {
    cell eco_window_row$i INVx1 count A window_row_n$i Y window_row$i
    cell eco_adder$i FAx1 count A height_n$i B window_row$i CI carry_n$i CON carry[expr {$i + 1}] SN rows_left$i
  } else {
    cell eco_adder$i FAx1 count A height$i B window_row_n$i CI carry$i CON carry_n[expr {$i + 1}] SN rows_left_n$i
  }
}
cell eco_rows_left13 XNOR2x2 count A window_row_n13 B carry_n13 Y rows_left13
cell eco_positive NAND2x1 count A window_row_n13 B carry_n13 Y positive

# Last valid row, inverted for the ring: 15 for height 0 or more than 15 rows left, 0 when none is left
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

# Ring of last valid rows, turned at every round start
# The head takes the count in the cycle of a transfer, which is a round start, and the next entry at any other round
# start.
set start_n [q_n u_job_ctrl.rnd_start]
set start [inverse $start_n start ring]
set accept_n [q_n u_job_ctrl.accept_q]
set accept [inverse $accept_n accept ring]
cell eco_turn NOR2x1 ring A $start_n B $accept Y turn
cell eco_keep NOR2x1 ring A $start B $accept Y keep
for {set i 0} {$i < 4} {incr i} {
  cell [flop_name "u_job_ctrl.ring_head\[$i\]\$_DFFE_PP_"] SDFHx1 ring D ring_d0$i QN ring_n0$i
}
for {set k 1} {$k < 4} {incr k} {
  for {set i 0} {$i < 4} {incr i} {
    cell [flop_name "u_job_ctrl.ring_tail\[[expr {$k - 1}]\]\[$i\]\$_DFFE_PP_"] SDFHx1 ring D ring_d$k$i QN ring_n$k$i
  }
}
for {set k 0} {$k < 4} {incr k} {
  set next [expr {($k + 1) % 4}]
  for {set i 0} {$i < 4} {incr i} {
    if {$k == 0} {
      cell eco_ring_next$k$i AOI222xp33 ring A1 $accept A2 last_n$i B1 turn B2 ring_n$next$i C1 keep C2 ring_n$k$i \
        Y ring_d$k$i
    } else {
      cell eco_ring_next$k$i AOI22x1 ring A1 $start A2 ring_n$next$i B1 $start_n B2 ring_n$k$i Y ring_d$k$i
    }
  }
}

# Stop at the last valid row, read inverted from the head of the ring
for {set i 0} {$i < 4} {incr i} {
  cell eco_row_differs$i XOR2x2 window A [q_n "u_window_addr.step\[$i\]"] B ring_n0$i Y row_differs$i
}
cell eco_at_last_n OR4x1 window A row_differs0 B row_differs1 C row_differs2 D row_differs3 Y at_last_n
cell eco_first_only AND4x1 window A ring_n00 B ring_n01 C ring_n02 D ring_n03 Y first_only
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
# HEIGHT, its decode and read-back, the window row registers and the count stay beside the register file, the port
# buffers at their pins, and the gate of hold_valid beside it. The ring and the stop logic go into the room that the floorplan left
# beside the window address generator. The window row's 14 bits cross the block to the count and the count's four
# bits go on to the ring.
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
dict set targets ring $room
dict set targets window $room
dict set targets hold [centre u_job_ctrl.hold_valid]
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
  if {$room_group ne "" && $group in {ring window}} {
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
puts "eco:  14 cells for the port buffers"

# Legalisation of the new cells, with every cell of the base held where it stands, so that the leaves and chains
# below are chosen from the new cells' final places.
set new_names [dict create]
foreach entry $added {
  dict set new_names [[lindex $entry 0] getName] 1
}
foreach inst $replaced {
  dict set new_names [$inst getName] 1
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
# Each new register goes into a chain right behind a register on its own clock leaf, the nearest one and if possible
# one whose successor is on that leaf too, so that the short scan links see no skew (on run H, links to a register on another leaf left seven scan inputs under the hold
# margin). A register whose leaf has no free link takes the nearest register on clk. It takes that register's scan
# output and scan enable, and passes its own output to the register that followed. The chain gains one inversion,
# which the scan test reads from the netlist.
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
      lappend hops [list $inst $iterm {*}[$inst getLocation] $clock [[[$iterm getInst] findITerm CLK] getNet]]
      break
    }
  }
}

set used {}
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 0
  set leaf [[$flop findITerm CLK] getNet]
  foreach hop $hops {
    lassign $hop previous next hop_x hop_y hop_clock next_clock
    set distance [expr {abs($hop_x - $x) + abs($hop_y - $y)}]
    if {$hop_clock ne $leaf} {
      set distance [expr {$distance + 1000000 * $dbu}]
    }
    if {$next_clock ne $leaf} {
      set distance [expr {$distance + 1000 * $dbu}]
    }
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
