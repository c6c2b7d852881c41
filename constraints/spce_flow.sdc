# spce layout flow constraints: both clocks at their functional periods (ps, fF)

# Clocks
create_clock -name clk -period 680 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram macros have a typical view only, so they take 10%.
set macros [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128 */fakeram_256x64 */fakeram7_64x21}]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late 1.10 $macros

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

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
# scan_en is left free, so that placement, the clock tree and repair see the functional and the shift paths
# together, hold on chain hops between gated and ungated leaves included.
set_input_delay {*}$core -max 272 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# scan_en only changes between shift and capture, under the 5 ns shift clock with the tester's 2 ns budget, so its
# paths to the scan flops' SE pins and the clock gates' test enables are bounded to the 3 ns left of the shift period
# instead of being timed as a 680 ps input. The bound counts the port's 272 ps delay too. It names the port, so it
# wins over the clk to pclk bound below on the APB registers' SE pins. Hold stays timed into the clk registers.
set_max_delay 3000 -from [get_ports scan_en]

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
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB request to the core
# The request enters clk through spce_sync, and address, write flag and data are held while it is high, so every
# pclk to clk path is bounded to one core period, which keeps the data ahead of the synchronised request.
set_max_delay 680 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Core acknowledge to APB
# The acknowledge enters pclk through spce_sync and read data and error are held while it is high, so every clk to
# pclk path gets the same bound. Both crossings name clocks, not registers, because placement replaces every register
# with a scan flop after these lines are read, and an exception does not follow an instance that is replaced.
set_max_delay 680 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
