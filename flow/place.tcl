# Placement

source [file join [file dirname [info script]] common.tcl]

set step [env_or PLACE_STEP gpl]
set sdc_func [env_or SDC_FUNC constraints/func.sdc]
set sdc_scan [env_or SDC_SCAN constraints/scan_shift.sdc]
# Target density of global placement. The cells fill about 42% of the free core at
# placement and grow by about a third through repair and the tree; at 0.60 they were
# packed into three quarters of the core, whose routing overflowed, while the corners
# beside the macro columns stayed empty (run rel1's congestion picture)
set place_density [env_or PLACE_DENSITY 0.50]

proc write_stage {name} {
  write_db [file join $::flow_dir $name]
  puts "place: wrote [file join $::flow_dir $name]"
}

proc report_mode {mode} {
  set report [file join $::flow_dir 3_place_$mode.rpt]
  report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $report
  report_checks -scenes slow -path_delay max -format slack_only >> $report
  report_checks -scenes slow -path_delay min -group_path_count 2 -digits 1 >> $report
  lassign [slack_figures slow max] worst tns
  set wns [expr {min(0.0, $worst)}]
  set file [open $report a]
  puts $file [format "worst slack %.1f ps\nwns %.1f ps\ntns %.1f ps" $worst $wns $tns]
  close $file
  puts [format "place: mode %s, slow corner: worst slack %.1f ps, WNS %.1f ps, TNS %.1f ps (report %s)" \
    $mode $worst $wns $tns $report]
}

# Put each AXI ready's gate and core reset copy beside its pin, for the one-cycle path from the
# core reset copy to the pin
proc place_ready_cells {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach port {cfg_awready cfg_wready cfg_arready} {
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {max([$pin xMin], [$core xMin])}]
    set ready [string range $port 4 end]
    foreach {name dy} [list u_cfg.u_$ready.u_and 300 "rst_$ready\$_DFF_P_" 1400] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "place: no instance $name beside $port"
      }
      $inst setLocation $x [expr {[$core yMin] + $dy}]
    }
  }
}

# Take every standard cell whose centre lies on a macro out of the placement, so that the next
# global placement places it again. Returns the count.
proc unplace_on_macros {} {
  set boxes [macro_boxes]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    if {[on_macro $boxes [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
      $inst setPlacementStatus UNPLACED
      incr count
    }
  }
  puts "place: $count cells on macros taken out of the placement"
  return $count
}

switch $step {
  gpl {
    # Read the swapped netlist and the functional constraints
    read_stage_db 3_0_swap.odb
    read_sdc $sdc_func
    set_dont_use $dont_use_cells

    # Drop synthesis buffers, because they string high-fanout nets through long
    # buffer chains that the placer's own buffering does better
    remove_buffers

    # Hold the scan enable out of repair until its tree is built after placement,
    # because the resizer stalls on a net of thousands of loads
    [[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 1

    # Buffer the ports, then place for timing at the slow corner
    buffer_ports

    # Take the buffers off the AXI readies again
    # The core reset register reaches them from a clk_core edge between clk_cfg edges, with one
    # clk_core cycle less the AXI output budget (81 ps at SS), and a port buffer took 36 ps of it.
    foreach port {cfg_awready cfg_wready cfg_arready} {
      set driver ""
      foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] getName]
        }
      }
      if {![string match output* $driver]} {
        error "place: $port is not driven by a port buffer ($driver)"
      }
      remove_buffers $driver
    }
    set gpl_args [list -density $place_density]
    if {[env_or GPL_TIMING_DRIVEN 0]} {
      # Keep the resizer's buffering virtual inside placement, since a real
      # repair of every net there took longer than the whole stage should.
      lappend gpl_args -timing_driven -keep_resize_below_overflow 0
    }
    global_placement {*}$gpl_args
    place_ready_cells
    estimate_parasitics -placement
    report_mode func_gpl
    write_stage 3_1_gpl.odb
  }

  repair {
    # Repair slew, capacitance, fanout and long wires, then setup at the slow corner
    read_stage_db 3_2_scan.odb
    read_sdc $sdc_func
    set_dont_use $dont_use_cells
    estimate_parasitics -placement
    repair_design -verbose

    # Place again from the repaired netlist. Repair puts a long wire's buffers along its route, also
    # on the macros, and legalising moved rel13's 130 buffers from the top data macro of the inner
    # column into the mouth of the channel beside it, where the cells filled 89% of a 5 um window
    # and detailed routing left 229 markers. The cells on a macro are placed again with all others,
    # which spreads them at the placement density (in a trial on rel13's database: no 5 um window
    # over 58% cells, and a better WNS at placement). The chains stitched before grew by 0.25% in
    # that trial.
    unplace_on_macros
    global_placement -incremental -density $place_density
    place_ready_cells
    estimate_parasitics -placement
    if {[env_or REPAIR_TIMING 1]} {
      repair_timing -setup -setup_margin 0 -repair_tns [env_or REPAIR_TNS 100] -max_utilization 70 \
        -max_passes [env_or REPAIR_MAX_PASSES 200]
    }
    write_stage 3_3_repair.odb
  }

  detail {
    # Legalise
    read_stage_db 3_3_repair.odb
    read_sdc $sdc_func
    detailed_placement
    optimize_mirroring
    # Record a failed legality check and go on, so that the stage still writes its views
    if {[catch {check_placement -verbose} message]} {
      puts "place: check_placement failed: $message"
    }
    estimate_parasitics -placement
    write_stage 3_4_place.odb
    write_def [file join $flow_dir 3_4_place.def]
    report_mode func
    report_design_area

    # Picture of the placed design, drawn off screen without the supply straps
    set ::env(QT_QPA_PLATFORM) offscreen
    set image [file join $flow_dir 3_4_place.png]
    save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
    puts "place: picture in $image"

    # Report the shift mode in a session of its own, since constraints can't be unread
    set ::env(PLACE_STEP) report
    set ::env(PLACE_MODE) scan_shift
    puts [exec openroad -exit -no_init -threads [env_or THREADS 4] [info script] 2>@1]
  }

  report {
    # Report one mode on the placed database
    set mode [env_or PLACE_MODE func]
    read_stage_db 3_4_place.odb
    read_sdc [expr {$mode eq "func" ? $sdc_func : $sdc_scan}]
    estimate_parasitics -placement
    report_mode $mode
  }

  default {
    error "unknown PLACE_STEP $step (gpl, repair, detail or report)"
  }
}
