# Kirtle-BSF top level, change-order revision (bank index k[8:5] ^ k[12:9] in every partition)
include = "signoff/kirtle_bsf.limits.toml"
design = "designs/kirtle_bsf_xor.json"
patience = 4

[vars]
start = "8_route.odb"

# The top's netlist and database are the base revision's. Only the partition views and the
# partition GDS merged into the top's GDS come from the revised partition.
[files]
synth = "build/kirtle_bsf/synth.v"
odb = "build/rev_xor/kirtle_bsf/final.odb"
gds = "build/rev_xor/kirtle_bsf/final.gds"

# The revised top's database is the base top's final database, copied unchanged (eco/eco.mk), so a
# start equal to it would compare the layout with itself, which the sign-off command refuses ("frozen.start
# is the final layout itself"); and the base top's ECO round places the fill, so its final stage adds
# nothing and the round's database equals the final one too. The start is therefore the base top's detailed route,
# before its ECO round: against it the revision keeps the ports, every placed cell in its place, the pins,
# their order and the outline. The netlist, the clock tree's masters and the wiring differ by the base's
# own ECO round (76 cells added, 280 resized, 355 nets rerouted), not by the revision.
[frozen]
start = "build/kirtle_bsf/$start"
keep = ["ports", "placement", "pins", "pin_order", "outline"]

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
lef = "build/dim_probe_xor/views/dim_probe.lef"
gds = "build/dim_probe_xor/final.gds"
lib = { slow = "build/dim_probe_xor/views/dim_probe_slow.lib", fast = "build/dim_probe_xor/views/dim_probe_fast.lib", typical = "build/dim_probe_xor/views/dim_probe_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_dim*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL has the scan ports but no chains; each partition's scan inputs are rewired from the top's scan inputs to the lockup latch at the end of the top's share of the chain, and are compared held at 0 as in function"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset enters a two-stage synchronizer of its own clock (u_core_reset, u_reg_reset) that asserts at once and releases on the second edge after the reset rises; two retiming flip-flops behind it take both to the logic on clock edges, so the logic is reset from the third edge after the fall and runs again from the fifth edge after the rise; core_rst_n also enters reg_clk through u_reg_port.u_core_watch, a two-stage synchronizer without retiming that asserts at once and releases on the second reg_clk edge after the rise; its level is sampled by one flip-flop alone, u_reg_port.reg_ack, which takes no acknowledge while it is low; the request to the core falls only on the edge after reg_ack rises, so it stays high through an acknowledge that reg_ack does not take and the core performs the access once after its reset on that same level, and no other flip-flop depends on the watch"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in test, test_mode takes each reset around its synchronizer to the registers, as a scan input; the scan shift simulation covers it"

[[crossing]]
scheme = "synchroniser"
from = ["port_request"]
reason = "the register port's request level, from a reg_clk register (u_reg_port.request) into the core through u_registers.u_request_sync; it rises for an access and falls on the edge after reg_ack rises"

[[crossing]]
scheme = "synchroniser"
from = ["reg_ack"]
reason = "the register port's acknowledge to the host, from the reg_clk register u_reg_port.reg_ack into the core through u_registers.u_taken_sync; while it is seen high no access starts, so a core that leaves reset while the request is still seen high performs no access that reg_ack has already taken"

[[crossing]]
scheme = "synchroniser"
from = ["port_ack"]
reason = "the core's acknowledge level, back into reg_clk through u_reg_port.u_ack_sync"

# The held port inputs are timed by a bound alone, so they count as asynchronous, while the request
# that qualifies them is synchronized out of reg_clk; the check cannot pair the two.
[[crossing]]
scheme = "other"
from = ["reg_write", "reg_addr", "reg_wdata"]
reason = "held by the host from the rise of reg_req until reg_ack; the core reads them only at an access, while the synchronized request (u_registers.u_request_sync) is high and the synchronized reg_ack (u_registers.u_taken_sync) is low"

[[crossing]]
scheme = "qualified"
from = ["port_rdata"]
reason = "written by the core only at an access out of reset, on the edge that raises its acknowledge, and held until the next access, which waits for the request to fall and rise again; u_reg_port captures it on each reg_clk edge that sees the synchronized acknowledge of the pending access before reg_ack rises, the last of them being the edge that raises reg_ack, and shows it only while reg_ack is high; reg_ack takes no acknowledge from the fall of core_rst_n until the second reg_clk edge after its rise (u_core_watch), so after a core reset the acknowledge it takes, and the data captured with it, are those of the access performed after the reset, and captures during the reset are overwritten"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain that enters a partition passes a lockup latch, which holds the top's last bit for half a cycle against the partition's later clock"

# Register-port reset run
# The bench holds twelve runs at most and the revision adds the remap run. The register port and
# its reset live in the top, whose RTL and database the change leaves as they are, so this run
# moves here and still counts for mutants and coverage.
[[extra_bench]]
top = "kirtle_bsf_tb"
files = ["build/rev_xor/tb/kirtle_bsf_tb.sv"]
plusargs = ["+test=reg_reset +revision=xor"]

# Supplies from the bumps
# Each rail has a 16 um pad every 40 um in both directions, VSS rows 20 um above VDD rows. A pad
# feeds the M9 strap of its rail under it at three points along its 16 um.
# The block below is generated by scripts/bumps.py from the die size, BUMP_PITCH and the M9 straps of
# flow/kirtle_bsf/pdn.tcl. Rerun it after any of them changes, with the die size that the floorplan
# stage prints: python3 scripts/bumps.py --die 640.71 319.95 --toml signoff/kirtle_bsf_xor.toml (--check compares without writing).
[power]
# begin: generated by scripts/bumps.py
sources.VDD = [
    ["M9", 10.752, 5.0], ["M9", 10.752, 10.0], ["M9", 10.752, 15.0],
    ["M9", 10.752, 45.0], ["M9", 10.752, 50.0], ["M9", 10.752, 55.0],
    ["M9", 10.752, 85.0], ["M9", 10.752, 90.0], ["M9", 10.752, 95.0],
    ["M9", 10.752, 125.0], ["M9", 10.752, 130.0], ["M9", 10.752, 135.0],
    ["M9", 10.752, 165.0], ["M9", 10.752, 170.0], ["M9", 10.752, 175.0],
    ["M9", 10.752, 205.0], ["M9", 10.752, 210.0], ["M9", 10.752, 215.0],
    ["M9", 10.752, 245.0], ["M9", 10.752, 250.0], ["M9", 10.752, 255.0],
    ["M9", 10.752, 285.0], ["M9", 10.752, 290.0], ["M9", 10.752, 295.0],
    ["M9", 50.752, 5.0], ["M9", 50.752, 10.0], ["M9", 50.752, 15.0],
    ["M9", 50.752, 45.0], ["M9", 50.752, 50.0], ["M9", 50.752, 55.0],
    ["M9", 50.752, 85.0], ["M9", 50.752, 90.0], ["M9", 50.752, 95.0],
    ["M9", 50.752, 125.0], ["M9", 50.752, 130.0], ["M9", 50.752, 135.0],
    ["M9", 50.752, 165.0], ["M9", 50.752, 170.0], ["M9", 50.752, 175.0],
    ["M9", 50.752, 205.0], ["M9", 50.752, 210.0], ["M9", 50.752, 215.0],
    ["M9", 50.752, 245.0], ["M9", 50.752, 250.0], ["M9", 50.752, 255.0],
    ["M9", 50.752, 285.0], ["M9", 50.752, 290.0], ["M9", 50.752, 295.0],
    ["M9", 90.752, 5.0], ["M9", 90.752, 10.0], ["M9", 90.752, 15.0],
    ["M9", 90.752, 45.0], ["M9", 90.752, 50.0], ["M9", 90.752, 55.0],
    ["M9", 90.752, 85.0], ["M9", 90.752, 90.0], ["M9", 90.752, 95.0],
    ["M9", 90.752, 125.0], ["M9", 90.752, 130.0], ["M9", 90.752, 135.0],
    ["M9", 90.752, 165.0], ["M9", 90.752, 170.0], ["M9", 90.752, 175.0],
    ["M9", 90.752, 205.0], ["M9", 90.752, 210.0], ["M9", 90.752, 215.0],
    ["M9", 90.752, 245.0], ["M9", 90.752, 250.0], ["M9", 90.752, 255.0],
    ["M9", 90.752, 285.0], ["M9", 90.752, 290.0], ["M9", 90.752, 295.0],
    ["M9", 130.752, 5.0], ["M9", 130.752, 10.0], ["M9", 130.752, 15.0],
    ["M9", 130.752, 45.0], ["M9", 130.752, 50.0], ["M9", 130.752, 55.0],
    ["M9", 130.752, 85.0], ["M9", 130.752, 90.0], ["M9", 130.752, 95.0],
    ["M9", 130.752, 125.0], ["M9", 130.752, 130.0], ["M9", 130.752, 135.0],
    ["M9", 130.752, 165.0], ["M9", 130.752, 170.0], ["M9", 130.752, 175.0],
    ["M9", 130.752, 205.0], ["M9", 130.752, 210.0], ["M9", 130.752, 215.0],
    ["M9", 130.752, 245.0], ["M9", 130.752, 250.0], ["M9", 130.752, 255.0],
    ["M9", 130.752, 285.0], ["M9", 130.752, 290.0], ["M9", 130.752, 295.0],
    ["M9", 170.752, 5.0], ["M9", 170.752, 10.0], ["M9", 170.752, 15.0],
    ["M9", 170.752, 45.0], ["M9", 170.752, 50.0], ["M9", 170.752, 55.0],
    ["M9", 170.752, 85.0], ["M9", 170.752, 90.0], ["M9", 170.752, 95.0],
    ["M9", 170.752, 125.0], ["M9", 170.752, 130.0], ["M9", 170.752, 135.0],
    ["M9", 170.752, 165.0], ["M9", 170.752, 170.0], ["M9", 170.752, 175.0],
    ["M9", 170.752, 205.0], ["M9", 170.752, 210.0], ["M9", 170.752, 215.0],
    ["M9", 170.752, 245.0], ["M9", 170.752, 250.0], ["M9", 170.752, 255.0],
    ["M9", 170.752, 285.0], ["M9", 170.752, 290.0], ["M9", 170.752, 295.0],
    ["M9", 210.752, 5.0], ["M9", 210.752, 10.0], ["M9", 210.752, 15.0],
    ["M9", 210.752, 45.0], ["M9", 210.752, 50.0], ["M9", 210.752, 55.0],
    ["M9", 210.752, 85.0], ["M9", 210.752, 90.0], ["M9", 210.752, 95.0],
    ["M9", 210.752, 125.0], ["M9", 210.752, 130.0], ["M9", 210.752, 135.0],
    ["M9", 210.752, 165.0], ["M9", 210.752, 170.0], ["M9", 210.752, 175.0],
    ["M9", 210.752, 205.0], ["M9", 210.752, 210.0], ["M9", 210.752, 215.0],
    ["M9", 210.752, 245.0], ["M9", 210.752, 250.0], ["M9", 210.752, 255.0],
    ["M9", 210.752, 285.0], ["M9", 210.752, 290.0], ["M9", 210.752, 295.0],
    ["M9", 250.752, 5.0], ["M9", 250.752, 10.0], ["M9", 250.752, 15.0],
    ["M9", 250.752, 45.0], ["M9", 250.752, 50.0], ["M9", 250.752, 55.0],
    ["M9", 250.752, 85.0], ["M9", 250.752, 90.0], ["M9", 250.752, 95.0],
    ["M9", 250.752, 125.0], ["M9", 250.752, 130.0], ["M9", 250.752, 135.0],
    ["M9", 250.752, 165.0], ["M9", 250.752, 170.0], ["M9", 250.752, 175.0],
    ["M9", 250.752, 205.0], ["M9", 250.752, 210.0], ["M9", 250.752, 215.0],
    ["M9", 250.752, 245.0], ["M9", 250.752, 250.0], ["M9", 250.752, 255.0],
    ["M9", 250.752, 285.0], ["M9", 250.752, 290.0], ["M9", 250.752, 295.0],
    ["M9", 290.752, 5.0], ["M9", 290.752, 10.0], ["M9", 290.752, 15.0],
    ["M9", 290.752, 45.0], ["M9", 290.752, 50.0], ["M9", 290.752, 55.0],
    ["M9", 290.752, 85.0], ["M9", 290.752, 90.0], ["M9", 290.752, 95.0],
    ["M9", 290.752, 125.0], ["M9", 290.752, 130.0], ["M9", 290.752, 135.0],
    ["M9", 290.752, 165.0], ["M9", 290.752, 170.0], ["M9", 290.752, 175.0],
    ["M9", 290.752, 205.0], ["M9", 290.752, 210.0], ["M9", 290.752, 215.0],
    ["M9", 290.752, 245.0], ["M9", 290.752, 250.0], ["M9", 290.752, 255.0],
    ["M9", 290.752, 285.0], ["M9", 290.752, 290.0], ["M9", 290.752, 295.0],
    ["M9", 330.752, 5.0], ["M9", 330.752, 10.0], ["M9", 330.752, 15.0],
    ["M9", 330.752, 45.0], ["M9", 330.752, 50.0], ["M9", 330.752, 55.0],
    ["M9", 330.752, 85.0], ["M9", 330.752, 90.0], ["M9", 330.752, 95.0],
    ["M9", 330.752, 125.0], ["M9", 330.752, 130.0], ["M9", 330.752, 135.0],
    ["M9", 330.752, 165.0], ["M9", 330.752, 170.0], ["M9", 330.752, 175.0],
    ["M9", 330.752, 205.0], ["M9", 330.752, 210.0], ["M9", 330.752, 215.0],
    ["M9", 330.752, 245.0], ["M9", 330.752, 250.0], ["M9", 330.752, 255.0],
    ["M9", 330.752, 285.0], ["M9", 330.752, 290.0], ["M9", 330.752, 295.0],
    ["M9", 370.752, 5.0], ["M9", 370.752, 10.0], ["M9", 370.752, 15.0],
    ["M9", 370.752, 45.0], ["M9", 370.752, 50.0], ["M9", 370.752, 55.0],
    ["M9", 370.752, 85.0], ["M9", 370.752, 90.0], ["M9", 370.752, 95.0],
    ["M9", 370.752, 125.0], ["M9", 370.752, 130.0], ["M9", 370.752, 135.0],
    ["M9", 370.752, 165.0], ["M9", 370.752, 170.0], ["M9", 370.752, 175.0],
    ["M9", 370.752, 205.0], ["M9", 370.752, 210.0], ["M9", 370.752, 215.0],
    ["M9", 370.752, 245.0], ["M9", 370.752, 250.0], ["M9", 370.752, 255.0],
    ["M9", 370.752, 285.0], ["M9", 370.752, 290.0], ["M9", 370.752, 295.0],
    ["M9", 410.752, 5.0], ["M9", 410.752, 10.0], ["M9", 410.752, 15.0],
    ["M9", 410.752, 45.0], ["M9", 410.752, 50.0], ["M9", 410.752, 55.0],
    ["M9", 410.752, 85.0], ["M9", 410.752, 90.0], ["M9", 410.752, 95.0],
    ["M9", 410.752, 125.0], ["M9", 410.752, 130.0], ["M9", 410.752, 135.0],
    ["M9", 410.752, 165.0], ["M9", 410.752, 170.0], ["M9", 410.752, 175.0],
    ["M9", 410.752, 205.0], ["M9", 410.752, 210.0], ["M9", 410.752, 215.0],
    ["M9", 410.752, 245.0], ["M9", 410.752, 250.0], ["M9", 410.752, 255.0],
    ["M9", 410.752, 285.0], ["M9", 410.752, 290.0], ["M9", 410.752, 295.0],
    ["M9", 450.752, 5.0], ["M9", 450.752, 10.0], ["M9", 450.752, 15.0],
    ["M9", 450.752, 45.0], ["M9", 450.752, 50.0], ["M9", 450.752, 55.0],
    ["M9", 450.752, 85.0], ["M9", 450.752, 90.0], ["M9", 450.752, 95.0],
    ["M9", 450.752, 125.0], ["M9", 450.752, 130.0], ["M9", 450.752, 135.0],
    ["M9", 450.752, 165.0], ["M9", 450.752, 170.0], ["M9", 450.752, 175.0],
    ["M9", 450.752, 205.0], ["M9", 450.752, 210.0], ["M9", 450.752, 215.0],
    ["M9", 450.752, 245.0], ["M9", 450.752, 250.0], ["M9", 450.752, 255.0],
    ["M9", 450.752, 285.0], ["M9", 450.752, 290.0], ["M9", 450.752, 295.0],
    ["M9", 490.752, 5.0], ["M9", 490.752, 10.0], ["M9", 490.752, 15.0],
    ["M9", 490.752, 45.0], ["M9", 490.752, 50.0], ["M9", 490.752, 55.0],
    ["M9", 490.752, 85.0], ["M9", 490.752, 90.0], ["M9", 490.752, 95.0],
    ["M9", 490.752, 125.0], ["M9", 490.752, 130.0], ["M9", 490.752, 135.0],
    ["M9", 490.752, 165.0], ["M9", 490.752, 170.0], ["M9", 490.752, 175.0],
    ["M9", 490.752, 205.0], ["M9", 490.752, 210.0], ["M9", 490.752, 215.0],
    ["M9", 490.752, 245.0], ["M9", 490.752, 250.0], ["M9", 490.752, 255.0],
    ["M9", 490.752, 285.0], ["M9", 490.752, 290.0], ["M9", 490.752, 295.0],
    ["M9", 530.752, 5.0], ["M9", 530.752, 10.0], ["M9", 530.752, 15.0],
    ["M9", 530.752, 45.0], ["M9", 530.752, 50.0], ["M9", 530.752, 55.0],
    ["M9", 530.752, 85.0], ["M9", 530.752, 90.0], ["M9", 530.752, 95.0],
    ["M9", 530.752, 125.0], ["M9", 530.752, 130.0], ["M9", 530.752, 135.0],
    ["M9", 530.752, 165.0], ["M9", 530.752, 170.0], ["M9", 530.752, 175.0],
    ["M9", 530.752, 205.0], ["M9", 530.752, 210.0], ["M9", 530.752, 215.0],
    ["M9", 530.752, 245.0], ["M9", 530.752, 250.0], ["M9", 530.752, 255.0],
    ["M9", 530.752, 285.0], ["M9", 530.752, 290.0], ["M9", 530.752, 295.0],
    ["M9", 570.752, 5.0], ["M9", 570.752, 10.0], ["M9", 570.752, 15.0],
    ["M9", 570.752, 45.0], ["M9", 570.752, 50.0], ["M9", 570.752, 55.0],
    ["M9", 570.752, 85.0], ["M9", 570.752, 90.0], ["M9", 570.752, 95.0],
    ["M9", 570.752, 125.0], ["M9", 570.752, 130.0], ["M9", 570.752, 135.0],
    ["M9", 570.752, 165.0], ["M9", 570.752, 170.0], ["M9", 570.752, 175.0],
    ["M9", 570.752, 205.0], ["M9", 570.752, 210.0], ["M9", 570.752, 215.0],
    ["M9", 570.752, 245.0], ["M9", 570.752, 250.0], ["M9", 570.752, 255.0],
    ["M9", 570.752, 285.0], ["M9", 570.752, 290.0], ["M9", 570.752, 295.0],
    ["M9", 610.752, 5.0], ["M9", 610.752, 10.0], ["M9", 610.752, 15.0],
    ["M9", 610.752, 45.0], ["M9", 610.752, 50.0], ["M9", 610.752, 55.0],
    ["M9", 610.752, 85.0], ["M9", 610.752, 90.0], ["M9", 610.752, 95.0],
    ["M9", 610.752, 125.0], ["M9", 610.752, 130.0], ["M9", 610.752, 135.0],
    ["M9", 610.752, 165.0], ["M9", 610.752, 170.0], ["M9", 610.752, 175.0],
    ["M9", 610.752, 205.0], ["M9", 610.752, 210.0], ["M9", 610.752, 215.0],
    ["M9", 610.752, 245.0], ["M9", 610.752, 250.0], ["M9", 610.752, 255.0],
    ["M9", 610.752, 285.0], ["M9", 610.752, 290.0], ["M9", 610.752, 295.0]
]
sources.VSS = [
    ["M9", 8.752, 25.0], ["M9", 8.752, 30.0], ["M9", 8.752, 35.0],
    ["M9", 8.752, 65.0], ["M9", 8.752, 70.0], ["M9", 8.752, 75.0],
    ["M9", 8.752, 105.0], ["M9", 8.752, 110.0], ["M9", 8.752, 115.0],
    ["M9", 8.752, 145.0], ["M9", 8.752, 150.0], ["M9", 8.752, 155.0],
    ["M9", 8.752, 185.0], ["M9", 8.752, 190.0], ["M9", 8.752, 195.0],
    ["M9", 8.752, 225.0], ["M9", 8.752, 230.0], ["M9", 8.752, 235.0],
    ["M9", 8.752, 265.0], ["M9", 8.752, 270.0], ["M9", 8.752, 275.0],
    ["M9", 8.752, 305.0], ["M9", 8.752, 310.0], ["M9", 8.752, 315.0],
    ["M9", 48.752, 25.0], ["M9", 48.752, 30.0], ["M9", 48.752, 35.0],
    ["M9", 48.752, 65.0], ["M9", 48.752, 70.0], ["M9", 48.752, 75.0],
    ["M9", 48.752, 105.0], ["M9", 48.752, 110.0], ["M9", 48.752, 115.0],
    ["M9", 48.752, 145.0], ["M9", 48.752, 150.0], ["M9", 48.752, 155.0],
    ["M9", 48.752, 185.0], ["M9", 48.752, 190.0], ["M9", 48.752, 195.0],
    ["M9", 48.752, 225.0], ["M9", 48.752, 230.0], ["M9", 48.752, 235.0],
    ["M9", 48.752, 265.0], ["M9", 48.752, 270.0], ["M9", 48.752, 275.0],
    ["M9", 48.752, 305.0], ["M9", 48.752, 310.0], ["M9", 48.752, 315.0],
    ["M9", 88.752, 25.0], ["M9", 88.752, 30.0], ["M9", 88.752, 35.0],
    ["M9", 88.752, 65.0], ["M9", 88.752, 70.0], ["M9", 88.752, 75.0],
    ["M9", 88.752, 105.0], ["M9", 88.752, 110.0], ["M9", 88.752, 115.0],
    ["M9", 88.752, 145.0], ["M9", 88.752, 150.0], ["M9", 88.752, 155.0],
    ["M9", 88.752, 185.0], ["M9", 88.752, 190.0], ["M9", 88.752, 195.0],
    ["M9", 88.752, 225.0], ["M9", 88.752, 230.0], ["M9", 88.752, 235.0],
    ["M9", 88.752, 265.0], ["M9", 88.752, 270.0], ["M9", 88.752, 275.0],
    ["M9", 88.752, 305.0], ["M9", 88.752, 310.0], ["M9", 88.752, 315.0],
    ["M9", 128.752, 25.0], ["M9", 128.752, 30.0], ["M9", 128.752, 35.0],
    ["M9", 128.752, 65.0], ["M9", 128.752, 70.0], ["M9", 128.752, 75.0],
    ["M9", 128.752, 105.0], ["M9", 128.752, 110.0], ["M9", 128.752, 115.0],
    ["M9", 128.752, 145.0], ["M9", 128.752, 150.0], ["M9", 128.752, 155.0],
    ["M9", 128.752, 185.0], ["M9", 128.752, 190.0], ["M9", 128.752, 195.0],
    ["M9", 128.752, 225.0], ["M9", 128.752, 230.0], ["M9", 128.752, 235.0],
    ["M9", 128.752, 265.0], ["M9", 128.752, 270.0], ["M9", 128.752, 275.0],
    ["M9", 128.752, 305.0], ["M9", 128.752, 310.0], ["M9", 128.752, 315.0],
    ["M9", 168.752, 25.0], ["M9", 168.752, 30.0], ["M9", 168.752, 35.0],
    ["M9", 168.752, 65.0], ["M9", 168.752, 70.0], ["M9", 168.752, 75.0],
    ["M9", 168.752, 105.0], ["M9", 168.752, 110.0], ["M9", 168.752, 115.0],
    ["M9", 168.752, 145.0], ["M9", 168.752, 150.0], ["M9", 168.752, 155.0],
    ["M9", 168.752, 185.0], ["M9", 168.752, 190.0], ["M9", 168.752, 195.0],
    ["M9", 168.752, 225.0], ["M9", 168.752, 230.0], ["M9", 168.752, 235.0],
    ["M9", 168.752, 265.0], ["M9", 168.752, 270.0], ["M9", 168.752, 275.0],
    ["M9", 168.752, 305.0], ["M9", 168.752, 310.0], ["M9", 168.752, 315.0],
    ["M9", 208.752, 25.0], ["M9", 208.752, 30.0], ["M9", 208.752, 35.0],
    ["M9", 208.752, 65.0], ["M9", 208.752, 70.0], ["M9", 208.752, 75.0],
    ["M9", 208.752, 105.0], ["M9", 208.752, 110.0], ["M9", 208.752, 115.0],
    ["M9", 208.752, 145.0], ["M9", 208.752, 150.0], ["M9", 208.752, 155.0],
    ["M9", 208.752, 185.0], ["M9", 208.752, 190.0], ["M9", 208.752, 195.0],
    ["M9", 208.752, 225.0], ["M9", 208.752, 230.0], ["M9", 208.752, 235.0],
    ["M9", 208.752, 265.0], ["M9", 208.752, 270.0], ["M9", 208.752, 275.0],
    ["M9", 208.752, 305.0], ["M9", 208.752, 310.0], ["M9", 208.752, 315.0],
    ["M9", 248.752, 25.0], ["M9", 248.752, 30.0], ["M9", 248.752, 35.0],
    ["M9", 248.752, 65.0], ["M9", 248.752, 70.0], ["M9", 248.752, 75.0],
    ["M9", 248.752, 105.0], ["M9", 248.752, 110.0], ["M9", 248.752, 115.0],
    ["M9", 248.752, 145.0], ["M9", 248.752, 150.0], ["M9", 248.752, 155.0],
    ["M9", 248.752, 185.0], ["M9", 248.752, 190.0], ["M9", 248.752, 195.0],
    ["M9", 248.752, 225.0], ["M9", 248.752, 230.0], ["M9", 248.752, 235.0],
    ["M9", 248.752, 265.0], ["M9", 248.752, 270.0], ["M9", 248.752, 275.0],
    ["M9", 248.752, 305.0], ["M9", 248.752, 310.0], ["M9", 248.752, 315.0],
    ["M9", 288.752, 25.0], ["M9", 288.752, 30.0], ["M9", 288.752, 35.0],
    ["M9", 288.752, 65.0], ["M9", 288.752, 70.0], ["M9", 288.752, 75.0],
    ["M9", 288.752, 105.0], ["M9", 288.752, 110.0], ["M9", 288.752, 115.0],
    ["M9", 288.752, 145.0], ["M9", 288.752, 150.0], ["M9", 288.752, 155.0],
    ["M9", 288.752, 185.0], ["M9", 288.752, 190.0], ["M9", 288.752, 195.0],
    ["M9", 288.752, 225.0], ["M9", 288.752, 230.0], ["M9", 288.752, 235.0],
    ["M9", 288.752, 265.0], ["M9", 288.752, 270.0], ["M9", 288.752, 275.0],
    ["M9", 288.752, 305.0], ["M9", 288.752, 310.0], ["M9", 288.752, 315.0],
    ["M9", 328.752, 25.0], ["M9", 328.752, 30.0], ["M9", 328.752, 35.0],
    ["M9", 328.752, 65.0], ["M9", 328.752, 70.0], ["M9", 328.752, 75.0],
    ["M9", 328.752, 105.0], ["M9", 328.752, 110.0], ["M9", 328.752, 115.0],
    ["M9", 328.752, 145.0], ["M9", 328.752, 150.0], ["M9", 328.752, 155.0],
    ["M9", 328.752, 185.0], ["M9", 328.752, 190.0], ["M9", 328.752, 195.0],
    ["M9", 328.752, 225.0], ["M9", 328.752, 230.0], ["M9", 328.752, 235.0],
    ["M9", 328.752, 265.0], ["M9", 328.752, 270.0], ["M9", 328.752, 275.0],
    ["M9", 328.752, 305.0], ["M9", 328.752, 310.0], ["M9", 328.752, 315.0],
    ["M9", 368.752, 25.0], ["M9", 368.752, 30.0], ["M9", 368.752, 35.0],
    ["M9", 368.752, 65.0], ["M9", 368.752, 70.0], ["M9", 368.752, 75.0],
    ["M9", 368.752, 105.0], ["M9", 368.752, 110.0], ["M9", 368.752, 115.0],
    ["M9", 368.752, 145.0], ["M9", 368.752, 150.0], ["M9", 368.752, 155.0],
    ["M9", 368.752, 185.0], ["M9", 368.752, 190.0], ["M9", 368.752, 195.0],
    ["M9", 368.752, 225.0], ["M9", 368.752, 230.0], ["M9", 368.752, 235.0],
    ["M9", 368.752, 265.0], ["M9", 368.752, 270.0], ["M9", 368.752, 275.0],
    ["M9", 368.752, 305.0], ["M9", 368.752, 310.0], ["M9", 368.752, 315.0],
    ["M9", 408.752, 25.0], ["M9", 408.752, 30.0], ["M9", 408.752, 35.0],
    ["M9", 408.752, 65.0], ["M9", 408.752, 70.0], ["M9", 408.752, 75.0],
    ["M9", 408.752, 105.0], ["M9", 408.752, 110.0], ["M9", 408.752, 115.0],
    ["M9", 408.752, 145.0], ["M9", 408.752, 150.0], ["M9", 408.752, 155.0],
    ["M9", 408.752, 185.0], ["M9", 408.752, 190.0], ["M9", 408.752, 195.0],
    ["M9", 408.752, 225.0], ["M9", 408.752, 230.0], ["M9", 408.752, 235.0],
    ["M9", 408.752, 265.0], ["M9", 408.752, 270.0], ["M9", 408.752, 275.0],
    ["M9", 408.752, 305.0], ["M9", 408.752, 310.0], ["M9", 408.752, 315.0],
    ["M9", 448.752, 25.0], ["M9", 448.752, 30.0], ["M9", 448.752, 35.0],
    ["M9", 448.752, 65.0], ["M9", 448.752, 70.0], ["M9", 448.752, 75.0],
    ["M9", 448.752, 105.0], ["M9", 448.752, 110.0], ["M9", 448.752, 115.0],
    ["M9", 448.752, 145.0], ["M9", 448.752, 150.0], ["M9", 448.752, 155.0],
    ["M9", 448.752, 185.0], ["M9", 448.752, 190.0], ["M9", 448.752, 195.0],
    ["M9", 448.752, 225.0], ["M9", 448.752, 230.0], ["M9", 448.752, 235.0],
    ["M9", 448.752, 265.0], ["M9", 448.752, 270.0], ["M9", 448.752, 275.0],
    ["M9", 448.752, 305.0], ["M9", 448.752, 310.0], ["M9", 448.752, 315.0],
    ["M9", 488.752, 25.0], ["M9", 488.752, 30.0], ["M9", 488.752, 35.0],
    ["M9", 488.752, 65.0], ["M9", 488.752, 70.0], ["M9", 488.752, 75.0],
    ["M9", 488.752, 105.0], ["M9", 488.752, 110.0], ["M9", 488.752, 115.0],
    ["M9", 488.752, 145.0], ["M9", 488.752, 150.0], ["M9", 488.752, 155.0],
    ["M9", 488.752, 185.0], ["M9", 488.752, 190.0], ["M9", 488.752, 195.0],
    ["M9", 488.752, 225.0], ["M9", 488.752, 230.0], ["M9", 488.752, 235.0],
    ["M9", 488.752, 265.0], ["M9", 488.752, 270.0], ["M9", 488.752, 275.0],
    ["M9", 488.752, 305.0], ["M9", 488.752, 310.0], ["M9", 488.752, 315.0],
    ["M9", 528.752, 25.0], ["M9", 528.752, 30.0], ["M9", 528.752, 35.0],
    ["M9", 528.752, 65.0], ["M9", 528.752, 70.0], ["M9", 528.752, 75.0],
    ["M9", 528.752, 105.0], ["M9", 528.752, 110.0], ["M9", 528.752, 115.0],
    ["M9", 528.752, 145.0], ["M9", 528.752, 150.0], ["M9", 528.752, 155.0],
    ["M9", 528.752, 185.0], ["M9", 528.752, 190.0], ["M9", 528.752, 195.0],
    ["M9", 528.752, 225.0], ["M9", 528.752, 230.0], ["M9", 528.752, 235.0],
    ["M9", 528.752, 265.0], ["M9", 528.752, 270.0], ["M9", 528.752, 275.0],
    ["M9", 528.752, 305.0], ["M9", 528.752, 310.0], ["M9", 528.752, 315.0],
    ["M9", 568.752, 25.0], ["M9", 568.752, 30.0], ["M9", 568.752, 35.0],
    ["M9", 568.752, 65.0], ["M9", 568.752, 70.0], ["M9", 568.752, 75.0],
    ["M9", 568.752, 105.0], ["M9", 568.752, 110.0], ["M9", 568.752, 115.0],
    ["M9", 568.752, 145.0], ["M9", 568.752, 150.0], ["M9", 568.752, 155.0],
    ["M9", 568.752, 185.0], ["M9", 568.752, 190.0], ["M9", 568.752, 195.0],
    ["M9", 568.752, 225.0], ["M9", 568.752, 230.0], ["M9", 568.752, 235.0],
    ["M9", 568.752, 265.0], ["M9", 568.752, 270.0], ["M9", 568.752, 275.0],
    ["M9", 568.752, 305.0], ["M9", 568.752, 310.0], ["M9", 568.752, 315.0],
    ["M9", 608.752, 25.0], ["M9", 608.752, 30.0], ["M9", 608.752, 35.0],
    ["M9", 608.752, 65.0], ["M9", 608.752, 70.0], ["M9", 608.752, 75.0],
    ["M9", 608.752, 105.0], ["M9", 608.752, 110.0], ["M9", 608.752, 115.0],
    ["M9", 608.752, 145.0], ["M9", 608.752, 150.0], ["M9", 608.752, 155.0],
    ["M9", 608.752, 185.0], ["M9", 608.752, 190.0], ["M9", 608.752, 195.0],
    ["M9", 608.752, 225.0], ["M9", 608.752, 230.0], ["M9", 608.752, 235.0],
    ["M9", 608.752, 265.0], ["M9", 608.752, 270.0], ["M9", 608.752, 275.0],
    ["M9", 608.752, 305.0], ["M9", 608.752, 310.0], ["M9", 608.752, 315.0]
]
# end: generated by scripts/bumps.py
