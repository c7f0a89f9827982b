# Routing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_rc.tcl]

set step [env_or ROUTE_STEP all]
set sdc_func [env_or SDC_FUNC constraints/func.sdc]
set ::clock_tree_built 1

proc read_routing_stage {name} {
  read_stage_db $name
  set_route_estimate_rc
  read_sdc $::sdc_func
  unset_case_analysis [get_ports scan_en]
  set_dont_use $::dont_use_cells
  set_route_rules
}

# Picture of the global routes' congestion, drawn off screen
proc congestion_picture {path} {
  set ::env(QT_QPA_PLATFORM) offscreen
  if {[catch {save_image -width 900 -display_option {{Heat Maps/Routing Congestion} true} \
      -display_option {Nets/Power false} -display_option {Nets/Ground false} $path} message]} {
    puts "route: no congestion picture: $message"
  }
}

proc route_globally {} {
  # Route globally, and leave what overflow remains after ten rounds to the detailed router, because
  # each round took three minutes at this size and fifty did not end within an hour
  global_route -congestion_report_file [file join $::flow_dir 5_1_congestion.rpt] -verbose \
    -congestion_iterations [env_or ROUTE_CONGESTION_ITERATIONS 10] -allow_congestion
  congestion_picture [file join $::flow_dir 5_1_congestion.png]
  estimate_parasitics -global_routing
  report_slack_summary global-route
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {cap slew fanout} -digits 1 \
    > [file join $::flow_dir 5_1_grt_unrepaired.rpt]

  # Repair what the routed wires show, then route the changes again
  write_db [file join $::flow_dir 5_1_grt_unrepaired.odb]
  if {[env_or ROUTE_REPAIR 1]} {
    set snapshot [placement_snapshot]
    repair_design -verbose
    report_slack_summary global-route-design

    # Repair setup on the routes' parasitics, and leave hold to the tree stage
    if {[env_or ROUTE_REPAIR_SETUP 1]} {
      repair_timing -setup -setup_margin 0 -repair_tns [env_or REPAIR_TNS 30] -max_utilization 75 \
        -max_passes [env_or REPAIR_MAX_PASSES 100]
    }
    if {[env_or ROUTE_REPAIR_HOLD 0]} {
      repair_timing -hold -hold_margin [env_or HOLD_MARGIN 15] -max_utilization 75
    }
    global_route -start_incremental
    legalise $snapshot route
    global_route -end_incremental -allow_congestion \
      -congestion_report_file [file join $::flow_dir 5_1_congestion_repaired.rpt]
  }
  set snapshot [placement_snapshot]
  repair_antennas -iterations 5 -ratio_margin 30
  global_route -start_incremental
  legalise $snapshot route
  global_route -end_incremental -allow_congestion
  if {[catch {check_placement -verbose} message]} {
    puts "route: check_placement failed: $message"
  }
  estimate_parasitics -global_routing
  report_slack_summary global-route-repaired
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {cap slew fanout} -digits 1 > [file join $::flow_dir 5_1_grt.rpt]
  report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> [file join $::flow_dir 5_1_grt.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $::flow_dir 5_1_grt_electrical.rpt]
  write_db [file join $::flow_dir 5_1_grt.odb]
}

proc route_in_detail {} {
  # Route in detail, then repair antennas and route again until none is left
  set route_args [list -output_drc [file join $::flow_dir 5_2_route_drc.rpt] \
    -droute_end_iter [env_or ROUTE_END_ITERATION 8] -verbose 1]
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }

  # Keep the routed database before fill
  write_db [file join $::flow_dir 5_2_route_unfilled.odb]

  # Fill the rows with plain fillers of both flavours, because decap cells added after routing can break
  # spacing to wires, and the placer fills beside an SLVT cell only with an SLVT filler
  filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
  if {[catch {check_placement -verbose} message]} {
    puts "route: check_placement failed: $message"
  }
  write_db [file join $::flow_dir 5_route.odb]
  puts "route: wrote [file join $::flow_dir 5_route.odb]"
}

# Global and detailed routing run in one session, so that pin access is computed once;
# ROUTE_STEP=global stops after the global routes, to judge a change there, and ROUTE_STEP=detail
# starts again from them
switch $step {
  all {
    read_routing_stage 4_cts.odb
    route_globally
    route_in_detail
  }

  global {
    read_routing_stage 4_cts.odb
    route_globally
  }

  detail {
    read_routing_stage 5_1_grt.odb
    if {![grt::have_routes]} {
      error "route: 5_1_grt.odb holds no global routes"
    }
    route_in_detail
  }

  default {
    error "unknown ROUTE_STEP $step (all, global or detail)"
  }
}
