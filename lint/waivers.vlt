`verilator_config
// Bits that the interface document defines and the base revision ignores
lint_off -rule UNUSEDSIGNAL -file "*rtl/spce.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/spce_job_ctrl.sv" -match "*'job_data'[63:50]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/spce_apb.sv" -match "*'apb_paddr'[1:0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/spce_apb.sv" -match "*'apb_pwdata'[31:24]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/spce_src_buffer.sv" -match "*'row_word'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/spce_src_buffer.sv" -match "*'sums_rword'[63:43]*"
// The weight uses the bit length halved, so its lowest bit is never read
lint_off -rule UNUSEDSIGNAL -file "*rtl/spce_src_buffer.sv" -match "*'activity_length'[0]*"
// The selector takes the round index with the rest of the round bundle but needs only the first-round flag
lint_off -rule UNUSEDSIGNAL -file "*rtl/spce_select.sv" -match "*'rnd_index'*"
// The 64-cycle bound of the pass-1 winner needs a deep $past in the assertion
lint_off -rule TICKCOUNT -file "*rtl/spce_select.sv"
