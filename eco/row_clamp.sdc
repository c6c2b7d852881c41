# Row-clamping revision: constraints added to each mode's (ps)

# Last valid row into the head of the ring
# The window row registers and HEIGHT reach the head only at a round start with a transfer. A job is held only from
# its second cycle at the port and not in the two cycles of a HEIGHT write, so both have held still over the two edges
# before the head takes the count (an assertion in job control checks it). The paths get three cycles for setup, with
# hold checked at the launch edge.
set last_row_sources [get_cells {u_job_ctrl.window_row* u_regs.height_q*}]
set ring_head [get_cells u_job_ctrl.ring_head*]
set_multicycle_path 3 -setup -from $last_row_sources -to $ring_head
set_multicycle_path 2 -hold -from $last_row_sources -to $ring_head
