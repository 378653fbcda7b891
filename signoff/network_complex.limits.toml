# ------------------------------------------------------------------
# network_complex.limits.toml   Network complex sign-off limits
# ------------------------------------------------------------------
kind  = "block"
kit   = "asap7"
cells = 20000                     # twice the 10,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.8                 # complex share of 3% at 1.25x virus power

[power]
workload = "test=virus"
# Each queue SRAM macro counts with the power of its own Liberty, about
# 5.6 mW under the virus workload, which already exceeds the 3 mW that
# the specification takes per macro. Sign-off would add macro_mw to it,
# so none is given.

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# ------------------------------------------------------------------
# Port budgets by interface
# ------------------------------------------------------------------
[[timing.port]]
name      = ["link_*"]            # off-chip links
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = ["ni_*"]              # network interface
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["ring_*"]            # register ring, west edge
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name       = ["*"]                # scan ports, and every port in shift
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------
[[goal]]
figure = "bench_flits_per_tile_cycle"
min    = 7.0
