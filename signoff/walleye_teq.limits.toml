# ------------------------------------------------------------
# walleye_teq.limits.toml    Walleye-TEQ specification limits
# ------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 300000              # twice the corrected estimate of about 150,000 logic cells at W = 8: a ceiling, not the size

[limits]
ir_drop_pct = 3             # static drop per rail

[timing]
max_delay_ns = 0.943        # every clock crossing and asynchronous input within one clk_core period

# clocks by mode
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.943      # 1.06 GHz at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 5.0        # 200 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0       # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# port budgets in functional mode
[[timing.port]]
name      = "smp_*"         # the FFE abuts the block
modes     = ["func"]
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name      = "dec_*"         # the RS decoder sits across the lane
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 2.25]
output_ns = [0.0, 2.25]

# drivers and loads in every mode
[[timing.port]]
name    = "dec_*"
load_ff = 20.0              # a wire across the lane

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# analysis powers
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x28  = 0.8

# seven-metal stack
[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# throughput at W = 8: one frame every 16,384 / W cycles
[[goal]]
figure = "bench_frame_cycles"
max    = 2048

# outline at RTL freeze: 1.6:1 from 52% starting utilization (357.7 x 223.6 um)
[[goal]]
figure = "die_area_um2"
min    = 79000
max    = 80000
