# Thaw-CHK scan shift mode

# Clocks
set core_period 1176
set shift_period 10000
create_clock -name clk_core -period $shift_period [get_ports clk_core]

# Both clock pins run at the shift rate from one tester source, so clk_cfg is declared on its own pin
# with the same origin, as in the functional mode.
create_clock -name clk_cfg -period $shift_period [get_ports clk_cfg]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan shift on, because this mode only shifts the chains
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

# Scan pins
set scan_inputs [get_ports -filter "direction == input" scan_*]
set scan_outputs [get_ports -filter "direction == output" scan_*]
set_input_delay {*}$core_outside -max 4000 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 4000 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
