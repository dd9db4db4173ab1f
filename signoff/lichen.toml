include = ["signoff/lichen.limits.toml", "signoff/lichen_power.toml"]
design = "designs/lichen.json"

[files]
synth = "build/lichen/synth/lichen.v"
def = "build/pd/lichen/final.def"
gds = "build/pd/lichen/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["sdc/lichen_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/lichen_shift.sdc"]

# stores and partitions
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "chan"
lef = "build/pd/chan/views/chan.lef"
gds = "build/pd/chan/final.gds"
lib = { slow = "build/pd/chan/views/chan_slow.lib", typical = "build/pd/chan/views/chan_typical.lib", fast = "build/pd/chan/views/chan_fast.lib" }
report = "build/signoff/chan/report.json"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's chains stitched after the floorplan; the partitions' chains pass through their own scan ports"

# unread inputs
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the widest writable register is 16 bits, so write data bits 31:16 are ignored, as the register map states"

[[allow]]
what = "unread_input"
names = ["sw_tx_bytes[6]"]
reason = "the link carries the byte count minus one in six bits, so 64 needs only bits 5:0 (0 and 64 both map to 63, and 0 is illegal)"

# crossings
[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n_*", "tx_rst_n_*"]
to = ["u_chan_*"]
modes = ["func"]
reason = "the partitions take the raw resets at their pins and release each through a two-stage reset synchronizer in every domain that uses it, which the partition's own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage reset synchronizer in every domain that uses it"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n_*", "tx_rst_n_*", "cfg_rst_n"]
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
reason = "register port request and done levels, each through a two-stage synchronizer whose first stage is meta"

[[crossing]]
scheme = "qualified"
from = ["*held_*", "*read_data_core*"]
reason = "register port address, write data and read data, held while the request or done level that crossed in a synchronizer stays high"
