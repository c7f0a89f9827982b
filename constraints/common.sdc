# Thaw-CHK constraints shared by the modes

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_core clk_cfg}]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical-only, so the macros take a 10% derate at every corner
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Measure port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# Retire bus
set retire_inputs [get_ports -filter "direction == input" rt_*]
set_input_delay {*}$core_outside -max 470 $retire_inputs
set_input_delay {*}$core_outside -min 0 $retire_inputs
set_output_delay {*}$core_outside -max 590 [get_ports rt_ready]
set_output_delay {*}$core_outside -min 0 [get_ports rt_ready]

# Verdict and correction
set verdict_outputs [get_ports vd_*]
set_output_delay {*}$core_outside -max 590 $verdict_outputs
set_output_delay {*}$core_outside -min 0 $verdict_outputs

# L2 request and fill
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$core_outside -max 650 $l2_inputs
set_input_delay {*}$core_outside -min 0 $l2_inputs
set_output_delay {*}$core_outside -max 650 $l2_outputs
set_output_delay {*}$core_outside -min 0 $l2_outputs

# AXI4-Lite configuration port
set cfg_inputs [get_ports -filter "direction == input" cfg_*]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$cfg_outside -max 1060 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 1060 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Resets
set reset_inputs [get_ports {rst_core_n rst_cfg_n}]

# Bound the asynchronous resets to one core period up to their synchronisers. The pins have no
# clock outside the block, so clock latency is left out of the bound.
set_max_delay -ignore_clock_latency $core_period -from $reset_inputs

# Drop the hold check on the asynchronous resets, because the two-flop synchronisers absorb any arrival
set_false_path -hold -from $reset_inputs
