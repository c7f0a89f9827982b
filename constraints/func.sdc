# Thaw-CHK functional mode

# Clocks
set core_period 1176
set cfg_period 2352
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_cfg is clk_core divided by two outside the block, rising edges aligned. It is declared on its own
# pin with the same origin, because no path inside the block joins the two pins and a generated clock
# would find no path to its master. Both clocks are timed together, and the sign-off configuration names
# them as related clocks.
create_clock -name clk_cfg -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2}]] [get_ports clk_cfg]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan shift off, because the functional mode never shifts
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# Scan pins
set scan_inputs [get_ports -filter "direction == input" scan_*]
set scan_outputs [get_ports -filter "direction == output" scan_*]
set_input_delay {*}$core_outside -max 470 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 590 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
