# Synthesis with clock gating

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Map the register arrays to flops here, one word to a register, before the
# stock script's memory passes merge words that are written together into
# wide words. A merged array names its flops by the wide word (the 16-bit
# timers of slots 4 to 7 became bits of word 1, named like slot 1's), and
# the comparison with the RTL then pairs registers wrongly.
yosys proc
opt_clean
memory -nowiden
opt_clean

# Keep every module above the minimum size, so cells keep module names
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -flatten -run coarse:fine {*}$synth_args

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# Name registers after their RTL signals
renames -wire
opt -purge

if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}

# Gate the clock of register groups that share an enable. The gate's test
# enable is tied low here and joined to scan_en when scan is inserted.
set gate_cell [lindex $::env(CLOCK_GATE_CELL) 0]
set gate_pins [lrange $::env(CLOCK_GATE_CELL) 1 end]
clockgate -pos $gate_cell [join [lrange $gate_pins 0 2] :] -tie_lo [lindex $gate_pins 3] \
  -min_net_size $::env(CLOCK_GATE_MIN_REGISTERS)
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$gate_cell

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and check
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
