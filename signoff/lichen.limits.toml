# Top level: limits from the specification
kind = "block"
kit = "asap7"

# Planned size of the top's own logic is about 19,000 cells; the bar is twice that
cells = 38000

[timing]
# Gray pointers, handshakes and asynchronous inputs are bounded to one core_clk period
max_delay_ns = 1.0

# The register port runs at 100 MHz
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Functional mode: core_clk and every partition's rx_clk and tx_clk at 1.0 GHz
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift: one 100 MHz test clock on every domain
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PHY receive: data changes 100 to 550 ps after the forwarded rx_clk at the pins
[[timing.port]]
name = "phy_rx_*"
modes = ["func"]
input_ns = [0.1, 0.55]
against = "pin"

# PHY transmit: captured by the PHY on tx_clk, 450 ps setup and 40 ps hold at the pins
[[timing.port]]
name = "phy_tx_*"
modes = ["func"]
output_ns = [-0.04, 0.45]
against = "pin"

# Switch core, on core_clk
[[timing.port]]
name = "sw_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

# Register port, on cfg_clk
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan shift ports, on the test clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Each SRAM counts as 3.5 mW
[power]
macro_mw.fakeregfile_128x64 = 3.5

# Static drop: 3% per rail over both levels, 2.5% of it at the top
[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput in each direction, from the workload run: the lane rate gives 594/512 = 1.1602 core cycles
# per cell, and alignment markers at the planned interval add 0.2%
[[goal]]
figure = "bench_tx_cycles_per_cell"
max = 1.165

[[goal]]
figure = "bench_rx_cycles_per_cell"
max = 1.165

# Outline at RTL freeze: four partitions at 58% starting utilization, their channels and the top's
# strip give 522.72 by 130.68 um (68,309 um2); the bound leaves 1% for a band of port buffers
[[goal]]
figure = "die_area_um2"
max = 69000
