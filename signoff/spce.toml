include = "signoff/spce.limits.toml"
design = "design.json"

[files]
synth = "build/spce/synth/spce.v"
def = "build/spce/final/spce.def"
gds = "build/spce/final/spce.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/spce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spce_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_en", "scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in at the floorplan and after the first placement; the RTL ties scan_out low and uses scan_en only at the clock gates"

# Registers that synthesis re-encoded
# The H banks, interpolators and accumulators keep their sums in carry-save form. Synthesis shares and re-encodes
# the sum and carry registers of those pipelines, so they pair with the RTL's only as a whole, which the equivalence
# check proves with registers free (make equivalence).
[[retimed]]
registers = ["u_lanes.g_bank[*].u_bank.*", "u_lanes.g_lane[*].u_lane.u_interp.*", "u_lanes.g_lane[*].u_lane.u_accum.*"]
reason = "synthesis re-encodes the carry-save sum and carry registers of the filter and accumulator pipelines"

# Ports that the interface leaves unused
[[allow]]
what = "constant_output"
names = ["res_data[82]", "res_data[83]", "res_data[84]", "res_data[85]", "res_data[86]", "res_data[87]", "res_data[88]", "res_data[89]", "res_data[90]", "res_data[91]", "res_data[92]", "res_data[93]", "res_data[94]", "res_data[95]"]
reason = "bits 95 to 82 of the result word are zero by the interface"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are of 32-bit words, so the byte offset is ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register is wider than 24 bits"

[[allow]]
what = "unread_input"
names = ["job_data[50]", "job_data[51]", "job_data[52]", "job_data[53]", "job_data[54]", "job_data[55]", "job_data[56]", "job_data[57]", "job_data[58]", "job_data[59]", "job_data[60]", "job_data[61]", "job_data[62]", "job_data[63]"]
reason = "window_row is read only by the row-clamping revision"

# Crossings
# Each reset port goes only into two-flop synchronisers: rst_n into u_core_reset on clk and u_apb.u_core_reset on
# pclk (the APB side watches the core reset), presetn into u_apb_reset on pclk.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset ports, each synchronised in every domain that reads it"

# APB access, a four-phase handshake with level signals
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req"]
reason = "the APB request, a level into clk through u_regs.u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_write", "u_apb.req_wdata"]
reason = "held while the request is high, and taken in clk only once the synchronised request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.apb_ack"]
reason = "the core's acknowledge, a level into pclk through u_apb.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.apb_rdata", "u_regs.apb_err"]
reason = "held while the acknowledge is high and while the core is in reset, and taken in pclk only once the synchronised acknowledge is seen"

# Macros, with behavioural models written for the project
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.v"]
