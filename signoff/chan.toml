include = "signoff/chan.limits.toml"
design = "designs/chan.json"

[files]
synth = "build/chan/synth/chan.v"
def = "build/pd/chan/final.def"
gds = "build/pd/chan/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["sdc/chan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/chan_shift.sdc"]

# port budgets
# The north edge faces the top's registers: the top takes 600 ps of the core cycle and the partition 400 ps.
[[timing.port]]
name = "chan_id"
modes = ["func"]
input_ns = [0.02, 0.6]

[[timing.port]]
name = "txc_*"
modes = ["func"]
input_ns = [0.02, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "rxc_*"
modes = ["func"]
input_ns = [0.02, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "deliver*"
modes = ["func"]
input_ns = [0.02, 0.6]

[[timing.port]]
name = "peer_*"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "lane_locked"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "rx_aligned"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "rx_crc_error"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "rx_seq_drop"
modes = ["func"]
output_ns = [0.0, 0.6]

# PHY receive: data changes 100 to 550 ps after the forwarded rx_clk at the pins
[[timing.port]]
name = "phy_rx_*"
modes = ["func"]
input_ns = [0.1, 0.55]
against = "pin"

# PHY transmit: 450 ps setup and 40 ps hold at the pins, on tx_clk
[[timing.port]]
name = "phy_tx_*"
modes = ["func"]
output_ns = [-0.04, 0.45]
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the top's stores, which the testbench instantiates around the partition
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan; scan_out is tied low in the RTL"

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage reset synchronizer in every domain that uses it"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives the resets in step with test_clk"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
modes = ["func"]
reason = "a chain's last flop drives its scan_out port, which carries data only while shifting; in mode func the port has a nominal delay and a false path"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["*meta"]
reason = "Johnson pointers of the elastic FIFOs and Gray pointers of the transmit FIFOs, each bit through a two-stage synchronizer whose first stage is meta"

[[crossing]]
scheme = "qualified"
from = ["*u_fifo.g_entry*"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as written"
