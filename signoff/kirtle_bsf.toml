include = "signoff/kirtle_bsf.limits.toml"
design = "designs/kirtle_bsf.json"
patience = 4

[files]
synth = "build/kirtle_bsf/synth.v"
odb = "build/kirtle_bsf/final.odb"
gds = "build/kirtle_bsf/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kirtle_bsf.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/kirtle_bsf.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "dim_probe"
lef = "build/dim_probe/views/dim_probe.lef"
gds = "build/dim_probe/final.gds"
lib = { slow = "build/dim_probe/views/dim_probe_slow.lib", fast = "build/dim_probe/views/dim_probe_fast.lib", typical = "build/dim_probe/views/dim_probe_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL has the scan ports but no chains"
