# Release 1.6: the top after its third functional ECO (partition c's report slots carry classes c and
# c + 4, eco/report_pairs.patch), on release 1.5's routed top. Modes, macros, scan, allowances and
# crossings are those of signoff/lichen.toml; the design and its bench are the patched copies.
include = ["signoff/lichen.limits.toml", "signoff/lichen_power.toml"]
design = "designs/lichen_eco3.json"

[files]
synth = "build/eco3/synth/lichen.v"
def = "build/pd/lichen_eco3/final.def"
gds = "build/pd/lichen_eco3/final.gds"

# Release 1.5's top
# The ECO wires each partition's delivered_count pins to the counts of its own two classes and
# changes the report match of the credit manager. Every other cell keeps its place, and ports, pins,
# outline and clock tree stay. The eight report_class registers of slot bits 2:1, which nothing
# reads now, stay in their scan chains. The list below is written by make eco3-frozen-except from the
# patch stage's list of the cells it removed.
[frozen]
start = "build/pd/lichen_eco2/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_29085_",
  "eco2_31156",
  "eco2_31157",
  "eco2_31158",
  "eco2_31161",
  "eco2_31162",
  "eco2_31163",
  "eco2_31165",
  "eco2_31166",
  "eco2_31167",
  "eco2_31168",
  "eco2_31169",
  "eco2_31170",
  "eco2_31171",
  "eco2_31172",
  "load_slew21925",
  "load_slew21926",
  "load_slew21927",
  "load_slew21930",
  "load_slew21931",
  "load_slew21933",
  "load_slew21934",
  "load_slew21936",
  "load_slew21937",
  "load_slew21940",
  "load_slew21941",
  "load_slew21942",
  "load_slew21943",
  "load_slew21945",
  "load_slew21946",
  "load_slew21948",
  "load_slew21949",
  "load_slew21951",
  "load_slew21952",
  "load_slew21954",
  "load_slew21955",
  "load_slew21958",
  "load_slew21959",
  "load_slew21961",
  "load_slew21962",
  "load_slew21964",
  "load_slew21965",
  "load_slew21967",
  "load_slew21968",
  "load_slew21970",
  "load_slew21971",
  "load_slew21973",
  "load_slew21974",
  "load_slew21978",
  "load_slew21979",
  "load_slew21981",
  "load_slew21983",
  "load_slew21985",
  "load_slew21986",
  "load_slew21987",
  "load_slew21989",
  "load_slew21990",
  "load_slew21992",
  "load_slew21994",
  "load_slew21995",
  "load_slew21997",
  "load_slew21998",
  "load_slew21999",
  "load_slew22001",
  "load_slew22004",
  "load_slew22007",
  "load_slew22010",
  "load_slew22011",
  "load_slew22016",
  "load_slew22019",
  "load_slew22022",
  "load_slew22024",
  "load_slew22025",
  "load_slew22026",
  "load_slew22027",
  "load_slew22029",
  "load_slew22030",
  "load_slew22032",
  "load_slew22033",
  "load_slew22035",
  "load_slew22036",
  "load_slew22038",
  "load_slew22039",
  "load_slew22041",
  "load_slew22042",
  "load_slew22044",
  "load_slew22045",
  "load_slew22047",
  "load_slew22048",
  "load_slew22050",
  "load_slew22051",
  "load_slew22052",
  "load_slew22055",
  "load_slew22056",
  "load_slew22058",
  "load_slew22059",
  "load_slew22061",
  "load_slew22062",
  "load_slew22064",
  "load_slew22065",
  "load_slew22067",
  "load_slew22068",
  "load_slew22070",
  "load_slew22071",
  "load_slew22073",
  "load_slew22074",
  "load_slew22076",
  "load_slew22077",
  "load_slew22078",
  "load_slew22079",
  "load_slew22080",
  "load_slew22081",
  "load_slew22082",
  "load_slew22083",
  "load_slew22084",
  "load_slew22085",
  "load_slew22086",
  "load_slew22087",
  "load_slew22088",
  "load_slew22089",
  "load_slew22090",
  "load_slew22091",
  "load_slew22092",
  "load_slew22093",
  "load_slew22094",
  "load_slew22095",
  "load_slew22096",
  "load_slew22097",
  "load_slew22098",
  "load_slew22099",
  "load_slew22102",
  "load_slew22105",
  "load_slew22108",
  "load_slew22111",
  "load_slew22114",
  "load_slew22117",
  "load_slew22118",
  "load_slew22121",
  "load_slew27108",
  "load_slew27109",
  "load_slew27111",
  "load_slew27112",
  "load_slew27114",
  "load_slew27117",
  "load_slew27118",
  "load_slew27120",
  "load_slew27121",
  "load_slew27172",
  "load_slew27177",
]
reason = "the cells listed are 134 buffers of release 1.5's delivered_count copies that fed other partitions' report slots, and release 1.5's report match (the 14 cells of its ECO and one inverter), which the patch stage removes because nothing reads their outputs once the partitions' delivered_count pins and selected_valid[0..7] take the new wiring and logic"

# ECO targets, set before the ECO's layout run
# The patch copies 12 cells from the patched synthesis (flow/eco_cone.py on release 1.5's routed top)
# and moves 224 partition pins onto existing copies of the counts, 64 nets each taking three or four
# pins. The repair may add one buffer for each of those 64 nets and for each of the 8 changed
# registers.
[[goal]]
figure = "cells_added"
max = 84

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
