# asw: limits from the block specification

kind  = "block"
kit   = "asap7"
cells = 100000                        # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 2.5                     # per rail, at SS

[routing]
top_layer        = "M7"               # signals on M1 to M7
top_supply_layer = "M9"               # power on M8 and M9

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 3.0     # each SRAM counts as 3 mW
macro_mw.fakeram_256x64     = 3.0

# Clocks by mode

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.84175              # 1.188 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "lite_clk"
modes          = ["func"]
period_ns      = 1.6835               # 594 MHz, clk divided by two
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

# Port budgets by interface

[[timing.port]]
name       = "m_axi_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = "s_axil_*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name      = "field_strobe"
modes     = ["func"]
input_pct = [0, 35]

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_pct = [0, 25]

[[timing.port]]
name      = "lite_rst_n"
modes     = ["func"]
input_pct = [0, 25]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Throughput

[[goal]]
figure = "block_cycles_at_16"         # cycles per block scaled to 16 SAD elements
value  = "bench_block_cycles * bench_sad_elements / 16"
max    = 160

# Outline, fixed at RTL freeze: 3:2 at 56% starting utilization

[[goal]]
figure = "die_area_um2"
max    = 25756.4
