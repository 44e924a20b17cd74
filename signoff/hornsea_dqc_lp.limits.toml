# Hornsea-DQC 1.06 GHz grade, power-recovered build, sign-off limits, from the specification.
kind = "block"
kit = "asap7"
cells = 100000                         # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                        # static drop per rail

[routing]
top_layer = "M7"                       # signals on M1 to M7
top_supply_layer = "M9"                # power mesh on M8 and M9

# Power is taken over the workload's steady window, quotients 512 to 1280 at C = 6.
[power]
macro_mw = { fakeram_256x128 = 5.0, fakeram7_256x32 = 2.0, fakeram7_128x64 = 2.0 }
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORT ENVIRONMENT
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ROW STREAM
[[timing.port]]
name = ["s_axis_row_tdata", "s_axis_row_tuser", "s_axis_row_tlast", "s_axis_row_tvalid"]
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "s_axis_row_tready"
modes = ["func"]
output_ns = [0.0, 0.470]

# PARTIAL QUOTIENT STREAM
[[timing.port]]
name = ["s_axis_pq_tdata", "s_axis_pq_tlast", "s_axis_pq_tvalid"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "s_axis_pq_tready"
modes = ["func"]
output_ns = [0.0, 0.470]

# QUOTIENT STREAM
[[timing.port]]
name = ["m_axis_q_tdata", "m_axis_q_tlast", "m_axis_q_tvalid"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "m_axis_q_tready"
modes = ["func"]
input_ns = [0.0, 0.470]

# APB
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "pstrb"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["prdata", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 4.0]

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_row"        # sustained workload at C = 6, steady state
max = 12.12

# OUTLINE
# Release 1.3's frozen outline, so that the build drops into the same place on the chip.
[[goal]]
figure = "die_area_um2"
max = 29400

# POWER
# Steady-window power at TT with the SRAM analysis power above: release 1.3 draws 79.02 mW.
[[goal]]
figure = "power_mw"
max = 58.0
