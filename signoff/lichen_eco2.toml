# Release 1.5: the top after its second functional ECO (a class takes its credit reports from one
# channel, eco/report_channel.patch), on release 1.4's routed top. Modes, macros, scan, allowances and
# crossings are those of signoff/lichen.toml; the design and its bench are the patched copies.
include = ["signoff/lichen.limits.toml", "signoff/lichen_power.toml"]
design = "designs/lichen_eco2.json"

[files]
synth = "build/eco2/synth/lichen.v"
def = "build/pd/lichen_eco2/final.def"
gds = "build/pd/lichen_eco2/final.gds"

# Release 1.4's top
# The ECO adds the gates that match a class's reports on its own channel and removes the old pick's
# multiplexers, whose outputs nothing reads once the changed registers take the new logic. Every
# other cell keeps its place, and ports, pins, outline and clock tree stay. The list below is written
# by make eco2-frozen-except from the patch stage's list of the cells it removed.
[frozen]
start = "build/pd/lichen_eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_29070_",
  "_29072_",
  "_29073_",
  "_29074_",
  "_29075_",
  "_29076_",
  "_29078_",
  "_29079_",
  "_29080_",
  "_29082_",
  "_29083_",
  "_29086_",
  "_29087_",
  "_29090_",
  "_29091_",
  "_29092_",
  "_29093_",
  "_29098_",
  "_29099_",
  "_29104_",
  "_29105_",
  "_29110_",
  "_29111_",
  "_29116_",
  "_29117_",
  "_29122_",
  "_29123_",
  "_29128_",
  "_29129_",
  "_29134_",
  "_29135_",
  "_29136_",
  "_29137_",
  "_29138_",
  "_29139_",
  "_29140_",
  "_29141_",
  "_29142_",
  "_29143_",
  "_29144_",
  "_29145_",
  "_29146_",
  "_29147_",
  "_29148_",
  "_29149_",
  "_29150_",
  "_29151_",
  "_29152_",
  "_29153_",
  "_29154_",
  "_29155_",
  "_29156_",
  "_29157_",
  "_29158_",
  "_29159_",
  "_29160_",
  "_29161_",
  "_29162_",
  "_29164_",
  "_29165_",
  "_29166_",
  "_29167_",
  "_29168_",
  "_29169_",
  "_29170_",
  "_29171_",
  "_29172_",
  "_29173_",
  "_29174_",
  "_29175_",
  "_29176_",
  "_29177_",
  "_29178_",
  "_29179_",
  "_29180_",
  "_29181_",
  "_29182_",
  "_29183_",
  "_29184_",
  "_29185_",
  "_29186_",
  "_29187_",
  "_29188_",
  "_29189_",
  "_29190_",
  "_29191_",
  "_29192_",
  "_29193_",
  "_29194_",
  "_29195_",
  "_29196_",
  "_29197_",
  "_29198_",
  "_29199_",
  "_29200_",
  "_29201_",
  "_29202_",
  "_29203_",
  "_29204_",
  "_29205_",
  "_29206_",
  "_29207_",
  "_29208_",
  "_29209_",
  "_29210_",
  "_29211_",
  "_29212_",
  "_29213_",
  "_29214_",
  "_29215_",
  "_29216_",
  "_29217_",
  "_29218_",
  "_29219_",
  "_29220_",
  "_29221_",
  "_29222_",
  "_29223_",
  "_29224_",
  "_29225_",
  "_29226_",
  "_29227_",
  "_29228_",
  "_29229_",
  "_29230_",
  "_29231_",
  "_29232_",
  "_29233_",
  "_29234_",
  "_29235_",
  "_29236_",
  "_29237_",
  "_29238_",
  "_29239_",
  "_29240_",
  "_29241_",
  "_29242_",
  "_29243_",
  "_29244_",
  "_29245_",
  "_29246_",
  "_29247_",
  "_29248_",
  "_29249_",
  "_29250_",
  "_29251_",
  "_29252_",
  "_29253_",
  "_29254_",
  "_29255_",
  "_29256_",
  "_29257_",
  "_29258_",
  "_29259_",
  "_29260_",
  "_29261_",
  "_29262_",
  "_29263_",
  "_29264_",
  "_29265_",
  "_29266_",
  "_29267_",
  "_29268_",
  "_29269_",
  "_29270_",
  "_29271_",
  "_29272_",
  "_29273_",
  "_29274_",
  "_29275_",
  "_29276_",
  "_29277_",
  "_29278_",
  "_29279_",
  "_29280_",
  "_29281_",
  "_29282_",
  "_29283_",
  "_29284_",
  "_29285_",
  "_29286_",
  "_29287_",
  "_29288_",
  "_29289_",
  "_29290_",
  "_29291_",
  "_29292_",
  "_29293_",
  "_29294_",
  "_29295_",
  "_29296_",
  "_29297_",
  "_29298_",
  "_29299_",
  "_29300_",
  "_29301_",
  "_29302_",
  "_29303_",
  "_29304_",
  "_29305_",
  "_29306_",
  "_29307_",
  "_29308_",
  "_29309_",
  "_29310_",
  "_29311_",
  "_31221_",
  "_31222_",
  "_31223_",
  "_31224_",
  "_31225_",
  "_31226_",
  "_31227_",
  "_31228_",
  "_31229_",
  "_31230_",
  "_31231_",
  "_31232_",
  "_31233_",
  "_31234_",
  "_31235_",
  "_31236_",
  "_31237_",
  "_31238_",
]
reason = "the cells listed are release 1.4's report pick, which the patch stage removes because nothing reads their outputs once selected_valid[0..7] and selected_count[0..7] take the new logic"

# ECO targets, set before the ECO's layout run
# The patch copies 14 cells from the patched synthesis (flow/eco_cone.py on release 1.4's routed top),
# and the repair may add one buffer for each of the 72 changed registers.
[[goal]]
figure = "cells_added"
max = 86

[[goal]]
figure = "cells_moved"
max = 0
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
