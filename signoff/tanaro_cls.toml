# ------------------------------------------------------------------
# tanaro_cls.toml : Tanaro-CLS sign-off configuration
# ------------------------------------------------------------------

include = ["signoff/tanaro_cls.limits.toml", "signoff/tanaro_cls.sources.toml"]
design  = "design.json"

[files]
synth = "build/tanaro_cls/1_synth.v"
odb   = "build/tanaro_cls/final/tanaro_cls.odb"
gds   = "build/tanaro_cls/final/tanaro_cls.gds"

# ------------------------------------------------------------------
# Seven-metal stack, derived from the kit at build time
# ------------------------------------------------------------------

[platform]
lef = ["build/platform7/tech7.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
       "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds",
       "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds"]

# Every corner takes the stack script's seven-layer extraction rules, as
# the flow does. Read against the seven-layer database, the kit's
# ten-conductor rules give a wire with metal above and below it the
# table of another layer pair (M3 between M2 and M4 gets that of M3
# between M1 and M8), and so too little capacitance.
[[corner]]
name = "SS"
rcx  = "build/platform7/rcx_patterns7.rules"

[[corner]]
name = "TT"
rcx  = "build/platform7/rcx_patterns7.rules"

[[corner]]
name = "FF"
rcx  = "build/platform7/rcx_patterns7.rules"

# ------------------------------------------------------------------
# Port drivers, loads and shift-mode budgets
# ------------------------------------------------------------------

[[timing.port]]
name      = "key_*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "ring_in_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name    = "ring_*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tanaro_cls_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tanaro_cls_shift.sdc"]

# ------------------------------------------------------------------
# Scan, added by the flow
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped to scan flip-flops and stitched after global placement"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each into a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "the reset synchronizers are off the scan chains, so shift sees the same structure"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.wr_req_reg"]
reason = "table write request, a level held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from   = ["u_write_port.wr_ack_reg"]
reason = "table write acknowledge, a level held until the request falls"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.wr_kind_reg", "u_ring_node.wr_subset*", "u_ring_node.wr_addr*", "u_ring_node.wr_data*"]
reason = "payload held stable while the request is high, copied when the synchronized request is first seen"
