# Thaw-CHK synthesis

yosys -import

set top $::env(DESIGN)
set flow_dir $::env(FLOW_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Read the cells and the SRAM macros as black boxes
foreach lib [concat $::env(CELL_LIBS_SLOW) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}

# Read the RTL, with the clock gate cell in place of its behavioural model
read_slang --top $top --ignore-assertions {*}$::env(SLANG_ARGS) {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

# Elaborate and map to generic gates, leaving all logic mapping to the final ABC run
synth -flatten -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Stop on a latch, since the clock gates are the only latches and they are cells already
select -assert-none t:\$_DLATCH* t:\$dlatch*

# Check that every SRAM macro is still there
select -assert-count 16 t:fakeram7_128x64
select -assert-count 8 t:fakeram7_64x28

# Name each flop after the register bit it holds. Tcl has a rename of its own, so Yosys's is called by name.
splitnets
yosys rename -wire t:\$_*DFF*

# Map flops to the slow LVT cells
set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt

# Map the logic at the slow corner, LVT first, then SLVT
setundef -zero
set constraints [open $flow_dir/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints
set libs {}
foreach lib $::env(CELL_LIBS_SLOW) {
  lappend libs -liberty $lib
}
set script {}
if {$::env(ABC_SCRIPT) ne ""} {
  set script [list -script $::env(ABC_SCRIPT)]
}
abc {*}$script {*}$libs {*}$dont_use -constr $flow_dir/abc.constr -D $::env(CLOCK_PERIOD_PS)

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(BUFFER_CELL)

# Report and write the netlist
tee -o $report_dir/synth_check.txt check -mapped
set macro_libs {}
foreach lib $::env(MACRO_LIBS) {
  lappend macro_libs -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$libs {*}$macro_libs
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $flow_dir/1_synth.v
