# shared by every configuration of the block: related clocks, macros, crossings, scan and netlist structure

# lite_clk rises on every second clk edge, phase aligned at the ports
related_clocks = [["clk", "lite_clk"]]

# the link's reset is released on link_clk and shares the link's input budget
[[timing.port]]
name = "link_rst_n"
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# SRAMs, with typical Liberty only
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x256.lib"
model = ["tb/models/fakeram7_256x256.sv"]

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, taken through a two-flop synchronizer on clk and then used synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["lite_rst_n"]
modes = ["func"]
reason = "asynchronous configuration reset pin, taken through a two-flop synchronizer on lite_clk and then used synchronously"

[[crossing]]
scheme = "other"
from = ["u_link.*"]
to = ["scan_out"]
modes = ["func"]
reason = "the link's own scan chain ends at scan_out, which carries chain data only in shift mode and is a false path in functional mode"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into eight chains by the layout flow"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the next"

# netlist structure
[[allow]]
what = "constant_output"
names = ["det_tdata[54]", "det_tdata[55]", "det_tdata[56]", "det_tdata[57]", "det_tdata[58]", "det_tdata[59]", "det_tdata[60]", "det_tdata[61]", "det_tdata[62]", "det_tdata[63]", "det_tlast"]
reason = "bits 63 to 54 of a detection beat are zero, and every detection is a packet of one beat"

[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]", "pix_tkeep[0]"]
reason = "register addresses ignore their two low bits, and tkeep bit 0 is set on every beat"
