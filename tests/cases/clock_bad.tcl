# Fault for the clock check, on a routed database: the lambda macro's clock pin behind ten more buffers,
# about 150 ps late at the slow corner, which must fail both the insertion delay and the skew of scripts/check_clock.tcl
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_lambda* [$inst getName]]} {
    set pin [$inst getName]/clk
    for {set i 0} {$i < 10} {incr i} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -buffer_name clock_fault -net_name clock_fault
    }
  }
}
