# ---------------------------------------------------------------------------
# umpqua_rlp.limits.toml  Sign-off limits of the range-line processor
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 80000                  # twice the planned 40,000: synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer        = "met4"      # signals on met1 to met4
top_supply_layer = "met5"      # met5 carries the grid only

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[timing]
max_delay_ns = 12.0            # longest bound on a crossing or an asynchronous input

# Shift mode runs every domain root from scan_clk at 25 MHz.
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.35]

# The scan clock reaches nothing in the functional modes.
[[timing.clock]]
name           = "scan_clk"
modes          = ["hf", "lf"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.35]
optional       = true

[[timing.clock]]
name           = "hclk"
modes          = ["hf", "lf"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.35]

# ref_lf at 76.8 MHz, and core_lf behind the mux in mode lf
[[timing.clock]]
name           = "*_lf"
modes          = ["hf", "lf"]
period_ns      = 13.020
uncertainty_ns = [0.05, 0.35]

# ref_hf at 81.92 MHz, and core_hf behind the mux in mode hf
[[timing.clock]]
name           = "*"
modes          = ["hf", "lf"]
period_ns      = 12.207
uncertainty_ns = [0.05, 0.35]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

# Sample input and beam output count from the reference pin, because the
# neighbors' budgets assume at most 3.8 ns of core insertion.
[[timing.port]]
name      = "s_axis_*"
modes     = ["hf"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 4.9]
against   = "pin"
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = "s_axis_*"
modes     = ["lf"]
input_ns  = [0.0, 6.8]
output_ns = [0.0, 5.2]
against   = "pin"
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = "beam_*"
modes     = ["hf"]
input_ns  = [0.0, 4.9]
output_ns = [0.0, 4.9]
against   = "pin"
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = "beam_*"
modes     = ["lf"]
input_ns  = [0.0, 5.2]
output_ns = [0.0, 5.2]
against   = "pin"
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# AHB-Lite on the fabric clock. The fabric balances its tree to the hclk
# pin, so the budgets count from that pin and include the block's own hclk
# insertion. hresetn is released in step with hclk, so it is timed like the bus.
[[timing.port]]
name      = ["ahb_*", "hresetn"]
modes     = ["hf", "lf"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 10.0]
against   = "pin"
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# Scan shift: the tester's budget on every port that the shift SDC times
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# Clocks, resets and static test inputs in every mode
[[timing.port]]
name      = "*"
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# ---------------------------------------------------------------------------
# Throughput
# ---------------------------------------------------------------------------

# Tap-issue cycles within one sample period, from the sustained workloads
[[goal]]
figure = "bench_hf_mac_cycles"
max    = 448

[[goal]]
figure = "bench_lf_mac_cycles"
max    = 960

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Die of the frozen floorplan: 5,545.30 x 1,131.52 um, the 5:1 outline that
# the 45% starting utilization gives
[[goal]]
figure = "die_area_um2"
max    = 6274700

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Power on the sustained HF workload at the typical corner, the SRAMs at
# 3 mW each: 94.4 mW in release 1.2, at most 85 mW from release 1.3 on,
# and at most 67.5 mW at 10.172 ns from release 1.5 on (74.67 mW in 1.4)
[[goal]]
figure = "power_mw"
max    = 67.5
