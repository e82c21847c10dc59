[[mode]]
name = "func"
sdc = ["constraints/placer_dhr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/placer_dhr_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "rx_phy"
lef = "views/rx_phy.lef"
lib = { slow = "views/rx_phy_ss.lib", typical = "views/rx_phy_tt.lib", fast = "views/rx_phy_ff.lib" }
model = ["tb/rx_phy_model.sv"]

[[macro]]
name = "plane_engine"
lef = "$partition_views/plane_engine/base/plane_engine.lef"
gds = "$partition_views/plane_engine/base/6_final.gds"
lib = { slow = "$partition_views/plane_engine/base/plane_engine_slow.lib", typical = "$partition_views/plane_engine/base/plane_engine_typ.lib", fast = "$partition_views/plane_engine/base/plane_engine_fast.lib" }

[[timing.analog_port]]
name = ["lane_p*", "lane_n*", "refclk_p", "refclk_n"]
reason = "sensor lanes and the PHY reference clock are analog pins that go straight to the PHY"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

# The top's scan ports reach the partitions' chains, whose ports are budgeted
# 40% in and 35% out of the period.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 65.0]

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_receive_fifo.write_gray", "u_receive_fifo.write_binary[3]"]
reason = "Gray write pointer into the core side's two-stage synchronizer; its top bit equals the binary pointer's, which synthesis shares"

[[crossing]]
scheme = "synchroniser"
from = ["u_receive_fifo.read_gray"]
reason = "Gray read pointer into the word side's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_phy.rx_locked"]
reason = "PHY lock status, a level with no clock of its own"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_core.stage_first", "u_core_reset_word.stage_first"]
reason = "core reset, synchronized into both clock domains"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_link_reset_core.stage_first", "u_link_reset_word.stage_first"]
reason = "link reset, synchronized into both clock domains"

[[crossing]]
scheme = "qualified"
from = ["u_receive_fifo.g_entry[*].entry_word"]
to = ["u_receive_fifo.head_control", "u_receive_fifo.head_data"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows full"
