# Channel partition: limits from the specification (hardened once, placed four times)
kind = "block"
kit = "asap7"

# Planned size is about 26,000 cells; the bar is twice that, since synthesis settings alone move the count by half
cells = 52000

[timing]
# Gray pointers, handshakes and asynchronous inputs are bounded to one core_clk period
max_delay_ns = 1.0

# Functional mode: core_clk, rx_clk and tx_clk all run at 1.0 GHz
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

# Static drop: 3% per rail over both levels, 0.5% of it inside the partition
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline at RTL freeze: 58% starting utilization gives 122.256 by 70.2 um (8,582 um2)
[[goal]]
figure = "die_area_um2"
max = 8600
