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

# Crossings
# Each reset port goes only into two-flop synchronisers: rst_n into u_core_reset on clk and u_apb.u_core_reset on
# pclk (the APB side watches the core reset), presetn into u_apb_reset on pclk.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset ports, each synchronised in every domain that reads it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "asynchronous reset ports; in shift the synchroniser flops take their chain input and nothing bypasses them"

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
reason = "held while the acknowledge is high, and taken in pclk only once the synchronised acknowledge is seen"

# Macros, with behavioural models of our own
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
