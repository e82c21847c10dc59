[[mode]]
name = "func"
sdc = ["constraints/forward_unit_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/forward_unit_shift.sdc"]

# Inputs arrive by 40% of the period and outputs leave by 35%, counted from the
# mean clock arrival at the boundary registers.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 65.0]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

# Used by the rest of the design, which the bench simulates around this level.
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "rx_phy"
model = ["tb/rx_phy_model.sv"]

# Scan shift at 10 ns: ports are budgeted 30% of the period, as at the top.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# The top's boundary buffers drive the partition's inputs.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Every partition carries test_mode by the port plan; here the clock gates
# take scan_en as their test enable, so nothing reads it.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "a common partition port; the clock gates' test enable is scan_en"
