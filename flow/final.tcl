# Final views

source [file join [file dirname [info script]] common.tcl]

set sdc_func [env_or SDC_FUNC constraints/func.sdc]
set ::clock_tree_built 1

read_stage_db [env_or FINAL_SOURCE 5_route.odb]

# Rename each net that shares its name with an instance (common.tcl)
set block [ord::get_db_block]
set renamed [rename_colliding_nets]
puts "final: renamed $renamed nets that shared a name with an instance"

# Tie the supply pins of cells that repair, the tree and fill added after the grid was built
connect_supplies

# Write the database, the DEF for streaming and the netlist without physical-only cells
write_db [file join $flow_dir 6_final.odb]
write_def [file join $flow_dir 6_final.def]
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} [file join $flow_dir 6_final.v]

# Extract the routed wires with the kit's rules and report both corners; sign-off extracts afresh
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::env(KIT_DIR) rcx_patterns.rules]
write_spef [file join $flow_dir 6_final.spef]
# extract_parasitics does not annotate the timer, so read the SPEF back before reporting: run rel3's
# reports without it read +88.2 ps setup and -32.1 ps hold where the SPEF gives -95.0 and -126.6.
# Read it ahead of the SDC, as sign-off and the ECO do, because the SDC measures the port budgets
# from the register clock pin whose arrival lies nearest the mean on the parasitics then loaded: run
# rel8's final report, with the SDC read first, read -39.9 ps where sign-off read -17.7 ps.
read_spef [file join $flow_dir 6_final.spef]
read_sdc $sdc_func
write_sdc [file join $flow_dir 6_final.sdc]
report_slack_summary final
foreach {scene side label} {slow max setup fast min hold} {
  report_checks -path_delay $side -scenes $scene -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > [file join $flow_dir 6_final_${label}_$scene.rpt]
}
report_design_area
report_cell_usage -verbose -file [file join $flow_dir 6_final_cells.rpt]

# Picture of the routed design, drawn off screen without the supply straps
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file join $flow_dir 6_final.png]
