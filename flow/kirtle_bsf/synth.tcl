source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Generic synthesis
set synth_args [concat [env_var_or_empty SYNTH_ARGS] -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# Leaf clock gates
# Registers that read an input port or drive an output port stay on the free clock, so that they keep to the
# port skew limit: their enables go back into the data path before clockgate runs.
select -set port_registers i:* {%co1:+[D]} o:* {%ci1:+[Q]} %u t:\$_*DFF*_ %i
tee -o $::env(REPORTS_DIR)/synth_port_registers.txt select -list @port_registers
dffunmap -ce-only @port_registers

# Registers behind the storage gate, and the key skid's, keep their enables in the data path too. Leaf gates
# under the storage gate would nest below it, and the skid's enable comes from every partition's req_ready,
# so a gate there would see the clock one subtree early and miss its gating check by 430 ps.
select -set storage_registers w:storage_clk {%co1:+[C]} t:\$_*DFF*_ %i
select -set skid_registers w:u_key_skid.* w:head_* %u {%ci1:+[Q]} t:\$_*DFF*_ %i
tee -o $::env(REPORTS_DIR)/synth_ungated_registers.txt select -count @storage_registers @skid_registers
dffunmap -ce-only @storage_registers
dffunmap -ce-only @skid_registers

# The register port's registers keep their enables as well. A gate on reg_clk (the read-data capture, once
# it no longer drove the ports) split its small tree into two roots on the port net, 155 and 183 um from
# the pin, and the pin read 461 ps of slew at SS at global route.
select -set reg_clk_registers w:reg_clk {%co1:+[C]} t:\$_*DFF*_ %i
tee -o $::env(REPORTS_DIR)/synth_reg_clk_registers.txt select -count @reg_clk_registers
dffunmap -ce-only @reg_clk_registers
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_WIDTH)

# Register names
splitnets
yosys rename -wire t:\$_*DFF*_

# Mapping
# Logic maps to the first threshold voltage alone; timing repair takes the others where it needs them.
foreach cell $::env(SYNTH_DONT_USE_CELLS) {
    lappend lib_dont_use_args -dont_use $cell
    lappend abc_args -dont_use $cell
}
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
