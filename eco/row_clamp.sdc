# Row-clamping revision: constraints added to each mode's (ps)

# Last valid row
# The window row on job_data[63:50] and HEIGHT reach the slot store of the last valid row only in the cycle of a job
# transfer. The transfer comes at the earliest two cycles after job_valid rose, so the word has stood on the port for
# two cycles already, and HEIGHT is not written while a job waits (an assertion in job control checks both). The path
# therefore gets three cycles for setup, with hold checked at the launch edge.
set last_row_sources [get_ports {job_data[50] job_data[51] job_data[52] job_data[53] job_data[54] job_data[55]
  job_data[56] job_data[57] job_data[58] job_data[59] job_data[60] job_data[61] job_data[62] job_data[63]}]
set last_row_sources [concat $last_row_sources [get_cells u_regs.height_q*]]
set last_row_store [get_cells u_job_ctrl.store_last_row*]
set_multicycle_path 3 -setup -from $last_row_sources -to $last_row_store
set_multicycle_path 2 -hold -from $last_row_sources -to $last_row_store

# Round slot into the window counters
# rnd_slot changes only as a round starts, and in that cycle the counters, the stop flag and the row select load
# their start values whatever the slot's last row is (an assertion in job control checks the first). So the path
# from rnd_slot through the slot's last row into those registers gets two cycles, with hold at the launch edge.
set round_slot [get_cells u_job_ctrl.rnd_slot*]
set window_counters [get_cells {u_window_addr.line* u_window_addr.row_in_line* u_window_addr.stopped* u_window_addr.select_delay*}]
set_multicycle_path 2 -setup -from $round_slot -to $window_counters
set_multicycle_path 1 -hold -from $round_slot -to $window_counters
