# spce sign-off constraints, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 680 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Mode
# Scan shift is off in functional mode, so every scan flop takes its functional data and the clock gates
# follow their enables.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram macros have a typical view only, so they take 10%.
set macros [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128 */fakeram_256x64 */fakeram7_64x21}]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late 1.10 $macros

# Drivers and loads
# The hand-off timing model leaves the drivers out (model_view set), because a model would count them into every
# arc and the chip drives the ports with its own cells.
if {![info exists ::model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 4 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
# With port_reference set to pin, as the port check of design review S3 does, the same budgets count from the
# clock pins instead, with no outside latency.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference] && $::port_reference eq "pin"} {
  set core {-clock clk}
  set apb {-clock pclk}
} else {
  set core [at_mean_arrival clk]
  set apb [at_mean_arrival pclk]
}

# clk: job in (west)
set_input_delay {*}$core -max 272 [get_ports {job_valid job_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {job_valid job_data[*]}]
set_output_delay {*}$core -max 272 [get_ports job_ready]
set_output_delay {*}$core -min 0 [get_ports job_ready]

# clk: reference fill (north)
set_input_delay {*}$core -max 340 [get_ports {ref_valid ref_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ref_valid ref_data[*]}]
set_output_delay {*}$core -max 340 [get_ports ref_ready]
set_output_delay {*}$core -min 0 [get_ports ref_ready]

# clk: source fill (west)
set_input_delay {*}$core -max 306 [get_ports {src_valid src_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {src_valid src_data[*]}]
set_output_delay {*}$core -max 306 [get_ports src_ready]
set_output_delay {*}$core -min 0 [get_ports src_ready]

# clk: result out (east)
set_input_delay {*}$core -max 272 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 272 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]

# pclk: APB3 (south)
set_input_delay {*}$apb -max 5000 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$apb -max 5000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan (south), chains 0 to 14 on clk and chain 15 on pclk
set_input_delay {*}$core -max 272 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 272 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 272 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 272 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 272 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]

# Resets
# rst_n and presetn assert asynchronously and reach only two-flop synchronisers (rst_n also the one on the APB
# side that watches the core reset), so their wires are bounded to one core period instead of timed to a clock.
set_max_delay 680 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Hold is left unchecked there, since the synchronisers take the reset at any time.
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB request to the core
# The request enters clk through spce_sync, and address, write flag and data are held while it is high, so every
# pclk to clk path is bounded to one core period, which keeps the data ahead of the synchronised request.
set_max_delay 680 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold across the crossing is left to the request synchroniser.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Core acknowledge to APB
# The acknowledge enters pclk through spce_sync and read data and error are held while it is high, so every clk to
# pclk path gets the same bound.
set_max_delay 680 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold across the crossing is left to the acknowledge synchroniser.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
