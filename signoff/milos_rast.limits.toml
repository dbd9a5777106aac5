# ==============================================================
# milos_rast.limits.toml   specification limits, Milos-RAST block
# ==============================================================

kind  = "block"
kit   = "asap7"
cells = 96000          # ceiling, twice the 48,000-cell estimate

[limits]
ir_drop_pct = 3.0      # each rail, static

[routing]
top_layer        = "M7"   # signals on M1 to M7
top_supply_layer = "M9"   # M8 and M9 carry power

[power]
macro_mw.fakeregfile_64x64 = 1.5   # each depth macro

# --------------------------------------------------------------
# Clock, functional mode and scan shift
# --------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.8888           # 1.125 GHz
uncertainty_ns = [0.008, 0.027]   # hold, setup

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0             # 100 MHz
uncertainty_ns = [0.008, 0.027]

# --------------------------------------------------------------
# Port budgets, functional mode
# --------------------------------------------------------------

# west, triangle setup abuts
[[timing.port]]
name      = ["tri_valid", "tri_data"]
modes     = ["func"]
input_ns  = [0.0, 0.355]

[[timing.port]]
name      = ["tri_ready"]
modes     = ["func"]
output_ns = [0.0, 0.355]

# east, quad dispatch across the core
[[timing.port]]
name      = ["quad_valid", "quad_data"]
modes     = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = ["quad_ready"]
modes     = ["func"]
input_ns  = [0.0, 0.445]

# south, reset and scan
[[timing.port]]
name      = ["rst_n", "scan_en", "scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

# --------------------------------------------------------------
# Port budgets, scan shift
# --------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# --------------------------------------------------------------
# Drivers and loads, every mode
# --------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# --------------------------------------------------------------
# Goals from the bench
# --------------------------------------------------------------

[[goal]]
figure = "bench_quad_rate_pct"       # FIGURE quad_rate_pct, workload run
min    = 95.0

[[goal]]
figure = "bench_first_quad_latency"  # FIGURE first_quad_latency, cycles
max    = 16.0

# --------------------------------------------------------------
# Outline, fixed at RTL freeze
# --------------------------------------------------------------

[[goal]]
figure = "die_area_um2"              # 194.400 x 97.200 um, 2:1 at 54%
max    = 18895.7
