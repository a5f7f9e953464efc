include = ["signoff/edisto_rfe.limits.toml", "signoff/feed_points.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/edisto_rfe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/edisto_rfe/eco/6_final.odb"
gds = "build/flow/results/asap7/edisto_rfe/eco/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/edisto_rfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edisto_rfe_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/fakeram_32x46.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.u_request.data_in[0]", "u_reg_bridge.core_ack_q", "u_reg_bridge.core_busy_q", "core_rst"]
reason = "handshake levels: the request into core_clk, and the acknowledge, busy and core reset levels into reg_clk, each through two flops"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously at the reset synchronizers and released on their clocks"

[[crossing]]
scheme = "qualified"
from = ["access_addr", "access_wdata", "access_we"]
reason = "held by the register port while the synchronized request is high; the core side reads them only in the cycle in which it takes the access, at the rise of that level, and keeps a drain write's target and value in its own registers until the write applies"

[[crossing]]
scheme = "qualified"
from = ["access_rdata"]
to = ["reg_rdata"]
reason = "held by the core side from the acknowledge until the request falls; the port side loads reg_rdata on the synchronized acknowledge only"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
         "axi_arlen", "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot", "win_tag[15]"]
reason = "fixed by the interface: one two-beat 32-byte INCR burst for each 64-byte tile, and a reserved tag bit"

[[allow]]
what = "unread_input"
names = ["cand_data[10]", "cand_data[11]", "cand_data[58]", "cand_data[59]", "cand_data[60]", "cand_data[61]",
         "cand_data[62]", "cand_data[63]", "reg_addr[0]", "reg_addr[1]"]
reason = "the predictor kind and reserved bits of the candidate word, and the byte offset of a register address, have no effect by the interface"

# POWER
# Full load at the signed-off period; the idle phase after it is measured by the project's own script.
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
