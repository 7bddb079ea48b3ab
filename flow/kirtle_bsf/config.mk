PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Design
export PLATFORM = asap7
export DESIGN_NAME = kirtle_bsf
export DESIGN_NICKNAME = kirtle_bsf
KIRTLE_BSF_JSON ?= $(PROJECT_ROOT)/designs/kirtle_bsf.json
export VERILOG_FILES := $(shell python3 $(PROJECT_ROOT)/flow/common/design_files.py $(KIRTLE_BSF_JSON) files)
export VERILOG_INCLUDE_DIRS := $(shell python3 $(PROJECT_ROOT)/flow/common/design_files.py $(KIRTLE_BSF_JSON) inc)
export SDC_FILE = $(PROJECT_ROOT)/constraints/kirtle_bsf.sdc
export SIGNOFF_MODE = func

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/kirtle_bsf/synth.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 889
export CLOCK_GATE_MIN_WIDTH = 8
export SYNTH_DONT_USE_CELLS = *_ASAP7_75t_R *_ASAP7_75t_SL
## Synthesis takes each partition from its RTL ports alone, so it needs no partition view.
export SYNTH_BLACKBOXES = dim_probe

# Macros
DIM_PROBE_VIEWS ?= $(PROJECT_ROOT)/build/dim_probe/views
export ADDITIONAL_LEFS = $(DIM_PROBE_VIEWS)/dim_probe.lef
export ADDITIONAL_LIBS = $(DIM_PROBE_VIEWS)/dim_probe_slow.lib

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(DIM_PROBE_VIEWS)/dim_probe_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(DIM_PROBE_VIEWS)/dim_probe_fast.lib

# Floorplan
export CHANNEL_WIDTH = 10
export SPINE_HEIGHT = 78
export EDGE_MARGIN_X = 4.752
export EDGE_MARGIN_Y = 4.86
export PARTITION_HALO = 1.08
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Power grid
export STRAP_PITCH = 10.8
export BUMP_PITCH = 40

# Placement
export PLACE_DENSITY = 0.55
export CELL_PAD_IN_SITES = 1
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export KEY_REGISTER_OFFSET = 225
export KEY_REGISTER_DEPTH = 60
export KEY_REGISTER_COLUMNS = 6

# Clock tree
export CLOCK_LAYER = M5
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx12f_ASAP7_75t_L
export CTS_TRUNK_BUF = BUFx12f_ASAP7_75t_L
export CTS_TAP_BUF = BUFx24_ASAP7_75t_L
export CTS_DELAY_BUF = BUFx4_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export CTS_BALANCE_TOLERANCE = 12
export CTS_GATE_CLUSTER = 24
export CTS_PAD_BUF = BUFx2_ASAP7_75t_L
export CTS_PAD_STEP = 20
export CTS_PAD_QUANTILE = 0.95
## A register clock pin more than CTS_FAR_UM from its leaf buffer moves to the nearest leaf buffer of its
## tree when that is nearer than CTS_FAR_SHARE of the distance, ahead of the leaf padding (cts.tcl)
export CTS_FAR_UM = 50
export CTS_FAR_SHARE = 0.7
export REPAIR_ITERATIONS = 600
export REG_CLOCK_GROUP_SPAN = 40
## Hold padding in the tree stage: a buffer per HOLD_PAD_STEP ps missing, if setup keeps HOLD_PAD_SETUP_RESERVE ps per buffer
export HOLD_PAD_BUF = BUFx2_ASAP7_75t_R
export HOLD_PAD_STEP = 8
export HOLD_PAD_SETUP_RESERVE = 25
## Hold margin at the partitions' input pins in the same padding (cts.tcl)
export BLOCK_INPUT_HOLD_MARGIN = 35

# Global route
export CLOCK_ROUTING_LAYERS = M4-M7
export GRT_LAYER_ADJUSTMENTS = M2 0.5 M3 0.4 M4 0.2 M5 0.2 M6 0.1 M7 0.1
## Repair margins on the global routes, against sign-off's extracted figures (grt.tcl, port_paths.tcl)
export GRT_SLEW_MARGIN = 35
export SCAN_INPUT_HOLD_MARGIN = 70
export SCAN_INPUT_HOLD_BUF = BUFx2_ASAP7_75t_R
export SCAN_INPUT_HOLD_STEP = 10
# Repair after routing
export ECO_HOLD_MARGIN = 10
export ECO_SETUP_MARGIN = 20
export ECO_DROUTE_END_ITER = 20
## Congestion iterations of the global route that gives the round's new and unwired nets their guides
export GRT_CONGESTION_ITERATIONS = 30
## SLVT drivers of the same footprint for clock pins over CLOCK_SLEW_TARGET and pins near the library's
## slew limit (ps, SS); 70 ps at SS is about 1.3 times sign-off's 60 ps at TT, as in the partition
export ECO_VT_SLEW = 1
export CLOCK_SLEW_TARGET = 70
export SLEW_LIMIT = 320
export ECO_VT_SLEW_MARGIN = 20
## A clock pin more than ECO_CLOCK_FAR_UM from its leaf buffer moves to the nearest leaf buffer of its tree
## when that stands nearer than ECO_CLOCK_FAR_SHARE of the distance (clock_far_loads.tcl); a share of 0
## leaves every clock pin on its leaf. Off: with 0.7 the round's routed top read setup -20.4 ps (u_output,
## whose leaf lost its far load and now clocks earlier) and three scan lockups at 177 ps of clock slew
## (runs/kirtle_bsf_closure.rst); the leaves would need their latency restored after a move
export ECO_CLOCK_FAR_UM = 50
export ECO_CLOCK_FAR_SHARE = 0

# Final
## The swap round's database (swap.tcl): the rerouting round (eco.tcl, kirtle_bsf-eco) stopped at 200
## router markers on the far-load tree stage's route, where the swap round rewires nothing
export FINAL_FROM = 9_swap.odb
