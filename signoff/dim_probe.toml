include = "signoff/dim_probe.limits.toml"
design = "designs/dim_probe.json"
patience = 2

[files]
synth = "build/dim_probe/1_2_yosys.v"
odb = "build/dim_probe/final.odb"
gds = "build/dim_probe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dim_probe.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dim_probe.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Partition pins: the top keeps 60% of the cycle to reach them
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL has the scan ports but no chains"

# Unread test input
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset arrives registered from the top and has no synchronizer to bypass, so nothing inside reads test_mode; the pin stays so that every partition pin list matches the plan's and the top drives it to each instance"
