# ============================================================================
# pelister_ctm_125_lp.limits.toml    Limits of the low-power 125 MHz grade
# ============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000                  # twice the planned 31,000

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer        = "Metal5"    # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0             # crossings and resets bounded by the shortest period

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# sys_clk runs at 125 MHz and cfg_clk, its half, at 62.5 MHz. The sample and
# scan clocks are those of the 100 MHz block. Setup uncertainty is 3% of each
# period, hold uncertainty 50 ps.

[[timing.clock]]
name           = ["sys_clk"]
modes          = ["FUNC_S", "FUNC_W"]
period_ns      = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["FUNC_S", "FUNC_W"]
period_ns      = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name           = ["smp_clk_s"]
modes          = ["FUNC_S", "FUNC_W"]
period_ns      = 10.416
uncertainty_ns = [0.05, 0.3125]

[[timing.clock]]
name           = ["smp_clk_w"]
modes          = ["FUNC_S", "FUNC_W"]
period_ns      = 16.666
uncertainty_ns = [0.05, 0.50]

[[timing.clock]]
name           = ["ing_clk"]
modes          = ["FUNC_S"]
period_ns      = 10.416
uncertainty_ns = [0.05, 0.3125]

[[timing.clock]]
name           = ["ing_clk"]
modes          = ["FUNC_W"]
period_ns      = 16.666
uncertainty_ns = [0.05, 0.50]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["SHIFT"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.20]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# A single delay in the specification is the maximum, with a minimum of 0
# against the mean clock arrival at the port registers. The ingest delay is a
# fixed launch offset from the sample clock pin, so it is counted from the pin
# and its minimum equals its maximum.

[[timing.port]]
name      = ["dfi_*"]
modes     = ["FUNC_S", "FUNC_W"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
against   = "mean"

[[timing.port]]
name      = ["egr_*"]
modes     = ["FUNC_S", "FUNC_W"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
against   = "mean"

[[timing.port]]
name      = ["axi_*"]
modes     = ["FUNC_S", "FUNC_W"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
against   = "mean"

[[timing.port]]
name     = ["ing_*"]
modes    = ["FUNC_S"]
input_ns = [3.6, 3.6]
against  = "pin"

[[timing.port]]
name     = ["ing_*"]
modes    = ["FUNC_W"]
input_ns = [5.8, 5.8]
against  = "pin"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_cycles_per_sample"   # one sample in and one out every two sys_clk cycles
max    = 2.0

[[goal]]
figure = "macro_area_um2"            # four 1024x32 two-port and four 512x64 single-port macros
min    = 1657000

[[goal]]
figure = "die_area_um2"              # bounding box of the 2,910 x 1,940 um L outline that 52% utilisation gives
max    = 5650000

[[goal]]
figure = "power_mw"                  # workload power, 15% below the 125 MHz grade's 61.99 mW
max    = 52.7
