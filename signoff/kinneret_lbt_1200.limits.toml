# ----------------------------------------------------------------------------
# kinneret_lbt_1200.limits.toml    Kinneret-LBT sign-off limits, 1200 MHz grade
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                      # twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# The specification's macro estimates, 3.5 and 2 mW at 1062.5 MHz, scaled
# with the clock to 1200 MHz, which is the safe side for static IR drop
[power]
macro_mw.fakeram_256x64  = 3.95
macro_mw.fakeram7_256x32 = 2.26

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The neighbouring blocks keep their delays in picoseconds at the faster
# clock, so the budgets are those of the 1062.5 MHz grade.

[[timing.port]]
name      = "sense_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = "txin_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "txout_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = "status_*"
modes     = ["func"]
output_ns = [0.0, 0.515]

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ----------------------------------------------------------------------------
# Throughput and latency, from the workload run
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_sense_samples"
min    = 8192

[[goal]]
figure = "bench_sense_rate_permille"
min    = 1000

[[goal]]
figure = "bench_sense_stall_cycles"
max    = 0

[[goal]]
figure = "bench_window_latency_cycles"
max    = 96

# ----------------------------------------------------------------------------
# Outline, from 54% starting utilization at a width of 1.5 heights
# ----------------------------------------------------------------------------

# The 1200 MHz grade is a drop-in for the 1062.5 MHz grade: the same outline.

# The frozen RTL's synthesized cells and the eight macros fill 54% of a
# 23,482 um2 core, which with its pin margins gives a die of 24,162 um2.
# The bounds allow 2% either way for a later netlist.

[[goal]]
figure = "die_area_um2"
min    = 23700
max    = 24650

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.49
max    = 1.51
