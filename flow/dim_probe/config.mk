PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Design
export PLATFORM = asap7
export DESIGN_NAME = dim_probe
export DESIGN_NICKNAME = dim_probe
DIM_PROBE_JSON ?= $(PROJECT_ROOT)/designs/dim_probe.json
export VERILOG_FILES := $(shell python3 $(PROJECT_ROOT)/flow/common/design_files.py $(DIM_PROBE_JSON) files)
export VERILOG_INCLUDE_DIRS := $(shell python3 $(PROJECT_ROOT)/flow/common/design_files.py $(DIM_PROBE_JSON) inc)
export SDC_FILE = $(PROJECT_ROOT)/constraints/dim_probe.sdc
export SIGNOFF_MODE = func

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/common/synth.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_DONT_USE_CELLS = *_ASAP7_75t_R *_ASAP7_75t_SL
export ABC_CLOCK_PERIOD_IN_PS = 889
export CLOCK_GATE_MIN_WIDTH = 8

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export CORE_UTILIZATION = 48
export CORE_ASPECT_RATIO = 1.3
export CORE_MARGIN = 1.08
export BANK_CHANNEL_WIDTH = 15
export BANK_CHANNEL_DENSITY = 0.5
export BAND_HEIGHT = 28
export BRIDGE_DENSITY = 0.3
export MACRO_PIN_HALO = 1.0
export PIN_LAYER = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Power grid
export STRAP_PITCH = 3.78

# Placement
export PLACE_DENSITY = 0.62
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export SCAN_EN_LEAF = 15
export SCAN_EN_FANOUT = 24
## Each bank's input cone (3 levels) held in a strip of its own channel at the band end of its pin edge
## during global placement (bank_cones.tcl), and each write-data bit buffered once a channel (write_data_tree.tcl).
## Both off: the cones overflowed global route, and the trees alone were not taken through the route
## (runs/dim_probe_closure.rst).
export BANK_CONE_LEVELS = 0
export BANK_CONE_WIDTH = 4
export BANK_CONE_HEIGHT = 9
export WRITE_DATA_TREE = 0
export WRITE_DATA_TREE_BUF = BUFx2_ASAP7_75t_L

# Clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx12_ASAP7_75t_L
export BANK_GATE_CELL = ICGx4_ASAP7_75t_R
export PORT_CLOCK_LEAD = 5
export SCAN_ORDER_WEIGHT = 2
export SCAN_ORDER_SLACK = 15
export CLOCK_ROUTING_LAYERS = M4-M5

# Routing
export GRT_LAYER_ADJUSTMENTS = M2 0.22 M3 0.15 M4 0.10 M5 0.15
export GRT_CONGESTION_ITERATIONS = 30
export GRT_SETUP_SLACK_MARGIN = 25
export GRT_HOLD_SLACK_MARGIN = 22
export GRT_SLEW_MARGIN = 10
## Clock-pin slew on the global routes at the slow corner, about 1.3 times sign-off's TT figure
export GRT_CLOCK_SLEW_TARGET = 70
## Plain fillers only: decap cells placed after routing can break spacing to the wires.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# Repair after routing
## Clock-pin slew on extracted wires at the slow corner, as at global route
export CLOCK_SLEW_TARGET = 70
export CLOCK_LEAF_SPLIT = 4
export ECO_CLOCK_LEAF_SPLIT = 0
export ECO_REPAIR_SLEW = 0
export ECO_HOLD_MARGIN = 10
## Hold buffers in the round; at 0 the round only swaps cells of the same footprint, rewires no net and
## does not run the router
export ECO_REPAIR_HOLD = 0
## Setup margin of the swaps-only round's SLVT swaps along failing paths (ps, SS); sign-off read the
## partition's setup within a few ps of the flow's extraction
export ECO_SETUP_MARGIN = 0
## Cells on hold paths with less slack than this (ps, FF) keep their masters in those swaps; -1000 is off.
## At 15 ps with a 10 ps margin, the swaps met setup by 12.1 ps and left hold at -9.0 ps (the guard also
## kept the capture clock's cells); off with no margin, 5.7 ps and -6.9 ps (flow's extraction)
export ECO_SWAP_HOLD_GUARD = -1000
## Cells on the hold paths below zero take RVT masters of the same footprint where setup through them keeps
## ECO_HOLD_SWAP_SETUP_GUARD (ps, SS)
export ECO_HOLD_SWAP = 1
export ECO_HOLD_SWAP_SETUP_GUARD = 50
## Then buffers on hold paths below ECO_HOLD_DELAY_MARGIN (ps, FF) take the delay cell of their outline
## where their vias fit its pins and setup through them keeps ECO_HOLD_SWAP_SETUP_GUARD; the margin is for
## hold read in flat timing at the top, a few ps worse than in the partition
export ECO_HOLD_DELAY_SWAP = 1
export ECO_HOLD_DELAY_MARGIN = 5
export ECO_DROUTE_END_ITER = 16

# ECO round
## SLVT drivers of the same footprint for slow clock pins and pins near the library's slew limit (ps, SS)
export ECO_VT_SLEW = 1
## The same for the drivers of clock pins over CLOCK_SLEW_TARGET (eco.tcl says why it is off)
export ECO_VT_CLOCK = 0
export SLEW_LIMIT = 320
export ECO_VT_SLEW_MARGIN = 20

# Detailed route
## The router reaches its last markers by pass 40 and cannot clear them (9 at the foot of bank 10 after
## 40 passes in d19aa08 and in the clean-checkout route of 0053caf; 9 from pass 39 to pass 43 in the
## rebuild of f47113e at 12 threads, 2 h 1 min to pass 40, and pass 43 alone took 24 minutes)
export DROUTE_END_ITER = 40
