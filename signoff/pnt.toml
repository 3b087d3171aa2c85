include = "signoff/pnt.limits.toml"
design = "design.json"

[files]
synth = "build/synth/pnt.v"
def = "build/flow/pnt_final.def"
gds = "build/flow/pnt_final.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/pnt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pnt_shift.sdc"]

# Outside drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# Tester budgets while the chains shift, a fifth of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# SRAMs, with the project's simulation models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Scan chains
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement, so the RTL ties the scan outputs low"

# Clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a reset synchronizer in every clock that it clears"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, so the tester drives the resets straight to the retiming flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_q*", "u_apb.ack_q*", "u_log.wr_gray_q*", "u_log.rd_gray_q*"]
reason = "handshake request and acknowledge, and the log pointers in Gray code, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cmd_write_q*", "u_apb.cmd_addr_q*", "u_apb.cmd_wdata_q*", "u_apb.basis_addr_q*", "u_apb.basis_wdata_lo_q*", "u_apb.rsp_rdata_q*", "u_apb.rsp_rdata_hi_q*", "u_apb.rsp_err_q*"]
reason = "command and response words are held stable by their sender from the request until the synchronized acknowledge"

# Static IR drop, fed at the bump footprints over the block. The lists stay
# empty until the floorplan fixes the bumps and fills in their places.
[power]
sources.VDD = []
sources.VSS = []
