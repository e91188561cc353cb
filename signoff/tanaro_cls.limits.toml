# ------------------------------------------------------------------
# tanaro_cls.limits.toml : Tanaro-CLS specification limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# A ceiling on synthesized cells, twice the planned 50,000 placed
# instances, because synthesis settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 3

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

[[timing.port]]
name      = "key_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_ns  = [0.0, 4.5]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 4.5]

# ------------------------------------------------------------------
# Metal stack and power
# ------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64  = 1.5
macro_mw.fakeram7_64x256 = 3.0

# ------------------------------------------------------------------
# Throughput and latency
# ------------------------------------------------------------------

[[goal]]
figure = "bench_keys_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_latency_cycles"
max    = 24

# ------------------------------------------------------------------
# Outline, fixed at RTL freeze (290.304 x 240.030 um)
# ------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 69681
max    = 69682
