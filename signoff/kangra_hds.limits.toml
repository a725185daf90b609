# kangra-hds: the specification's limits for the block level
kind = "block"
kit = "asap7"
cells = 164000                      # ceiling: twice the planned 82,000 synthesized cells

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_256x32 = 1.0
fakeram_256x64 = 1.6

# Clocks: functional periods, then scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.709                   # 1.41 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["host_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Port budgets in the functional mode
[[timing.port]]
name = ["mac_rx_*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["ntf_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["hlink_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Throughput and header delivery, from the testbench
[[goal]]
figure = "bench_line_rate_pct"
min = 99.9

[[goal]]
figure = "bench_header_latency_cycles"
max = 11

# Outline fixed at RTL freeze: 62% starting utilization of the L gives
# W = 394.9 um and H = 197.4 um, a bounding box of 77,955 um2
[[goal]]
figure = "die_area_um2"
max = 77955

# Power and standard-cell area from release 1.4 on, on the workload test:
# release 1.3 drew 218.5 mW with 19,968 um2 of standard cells
[[goal]]
figure = "power_mw"
max = 185

[[goal]]
figure = "cell_area_um2"
max = 19000
