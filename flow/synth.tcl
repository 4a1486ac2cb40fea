# Flat synthesis at the slow corner

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

synth -flatten -top $::env(DESIGN_NAME) -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete {t:$print}
opt -purge

# Name every flop after the register it holds, one bit each, so that the
# netlist lines up with the RTL in equivalence checks and region scripts.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_*DLATCH*}

techmap -map $::env(LATCH_MAP_FILE)

# Flops come from the first Vt only. DFFHQx4 is in the dont-use list because
# it has no scan twin.
set flop_liberty [lsearch -inline -glob $::env(LIB_FILES) *SEQ_$::env(PRIMARY_VT)_SS*]
dfflibmap -liberty $flop_liberty {*}$lib_dont_use_args
opt
setundef -zero

abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
