# Dimension-probe partition, change-order revision (bank index k[8:5] ^ k[12:9])
include = "signoff/dim_probe.limits.toml"
design = "designs/dim_probe_xor.json"
patience = 2

# The ECO starts from the base partition's ECO round (DIM_PROBE_ECO=1, cell swaps only), or from its
# detailed route where the round is off (-D start=8_route.odb).
[vars]
start = "9_eco.odb"

[files]
synth = "build/rev_xor/dim_probe/1_2_yosys.v"
odb = "build/dim_probe_xor/final.odb"
gds = "build/dim_probe_xor/final.gds"

[frozen]
start = "build/dim_probe/$start"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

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

# Register-port reset run
# The bench holds twelve runs at most and the revision adds the remap run. The register port and
# its reset live in the top, whose RTL and database the change leaves as they are, so this run
# moves here and still counts for mutants and coverage.
[[extra_bench]]
top = "kirtle_bsf_tb"
files = ["build/rev_xor/rtl/bit_sync.sv", "build/rev_xor/rtl/reset_sync.sv", "build/rev_xor/rtl/bsf_key_skid.sv", "build/rev_xor/rtl/bsf_arbiter.sv", "build/rev_xor/rtl/bsf_tracker.sv", "build/rev_xor/rtl/bsf_align_fifo.sv", "build/rev_xor/rtl/bsf_output.sv", "build/rev_xor/rtl/bsf_registers.sv", "build/rev_xor/rtl/bsf_reg_port.sv", "build/rev_xor/rtl/kirtle_bsf.sv", "build/rev_xor/tb/kirtle_bsf_tb.sv"]
plusargs = ["+test=reg_reset +revision=xor"]

# Targets of the change
# At most 2% of the partition's cells may move.
[[goal]]
figure = "moved_cells_percent"
value = "100 * cells_moved / placed_cells"
max = 2.0

# The base keeps 60 ps of setup margin at SS on the bank-index and load-write paths, and the
# change may use it up, so the revised partition still has no negative setup slack at SS.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0
