# Release 1.4: the top after its functional ECO (the credit rule of eco/credit_rule.patch), on the
# released top's routed database. Modes, macros, scan, allowances and crossings are those of
# signoff/lichen.toml; the design and its bench are the patched copies.
include = ["signoff/lichen.limits.toml", "signoff/lichen_power.toml"]
design = "designs/lichen_eco1.json"

[files]
synth = "build/eco1/synth/lichen.v"
def = "build/pd/lichen_eco1/final.def"
gds = "build/pd/lichen_eco1/final.gds"

# Released top
# The ECO adds the new rule's gates and the repair's buffers, and removes the old rule's gates, whose
# outputs nothing reads once the changed registers take the new logic. Every other cell keeps its
# place, and ports, pins, outline and clock tree stay. The list below is written by
# make eco-frozen-except from the patch stage's list of the cells it removed.
[frozen]
start = "build/pd/lichen/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_29318_",
  "_29320_",
  "_29325_",
  "_29326_",
  "_29327_",
  "_29328_",
  "_29331_",
  "_29333_",
  "_29334_",
  "_29335_",
  "_29338_",
  "_29339_",
  "_29340_",
  "_29341_",
  "_29342_",
  "_29343_",
  "_29344_",
  "_29345_",
  "_29346_",
  "_29347_",
  "_29348_",
  "_29349_",
  "_29350_",
  "_29354_",
  "_29357_",
  "_29358_",
  "_29362_",
  "_29366_",
  "_29367_",
  "_29378_",
  "_29379_",
  "_29380_",
  "_29381_",
  "_29382_",
  "_29383_",
  "_29384_",
  "_29385_",
  "_29386_",
  "_29387_",
  "_29388_",
  "_29395_",
  "_29396_",
  "_29401_",
  "_29405_",
  "_29406_",
  "_29417_",
  "_29418_",
  "_29419_",
  "_29420_",
  "_29421_",
  "_29422_",
  "_29423_",
  "_29424_",
  "_29425_",
  "_29426_",
  "_29427_",
  "_29428_",
  "_29432_",
  "_29433_",
  "_29434_",
  "_29436_",
  "_29439_",
  "_29443_",
  "_29444_",
  "_29452_",
  "_29453_",
  "_29454_",
  "_29455_",
  "_29456_",
  "_29457_",
  "_29458_",
  "_29459_",
  "_29460_",
  "_29461_",
  "_29462_",
  "_29467_",
  "_29470_",
  "_29471_",
  "_29476_",
  "_29477_",
  "_29481_",
  "_29491_",
  "_29492_",
  "_29493_",
  "_29494_",
  "_29495_",
  "_29496_",
  "_29497_",
  "_29498_",
  "_29499_",
  "_29500_",
  "_29501_",
  "_29506_",
  "_29507_",
  "_29512_",
  "_29517_",
  "_29518_",
  "_29528_",
  "_29529_",
  "_29530_",
  "_29531_",
  "_29532_",
  "_29533_",
  "_29534_",
  "_29535_",
  "_29536_",
  "_29537_",
  "_29538_",
  "_29542_",
  "_29543_",
  "_29544_",
  "_29548_",
  "_29552_",
  "_29553_",
  "_29562_",
  "_29563_",
  "_29564_",
  "_29565_",
  "_29566_",
  "_29567_",
  "_29568_",
  "_29569_",
  "_29570_",
  "_29571_",
  "_29572_",
  "_29577_",
  "_29580_",
  "_29581_",
  "_29585_",
  "_29589_",
  "_29590_",
  "_29600_",
  "_29601_",
  "_29602_",
  "_29603_",
  "_29604_",
  "_29605_",
  "_29606_",
  "_29607_",
  "_29608_",
  "_29609_",
  "_29610_",
]
reason = "the cells listed are the old credit rule's gates, which the patch stage removes because nothing reads their outputs once returned[0..7] take the new rule's logic"

# ECO targets, set before the ECO's run
# The patch copies 386 cells from the patched synthesis (flow/eco_cone.py on release 1.3's routed
# top), and the repair may add one buffer for each of the 64 changed registers.
[[goal]]
figure = "cells_added"
max = 450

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
