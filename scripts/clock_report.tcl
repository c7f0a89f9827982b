# Clock insertion and skew report

source flow/common.tcl

set corner [env_or CLOCK_CORNER slow]
set corner_codes {slow SS fast FF}
if {![dict exists $corner_codes $corner]} {
  puts "clock_report: CANNOT RUN: corner '$corner' is neither slow nor fast"
  exit 2
}
set insertion_limit [env_or CLOCK_INSERTION_PS 350]
set skew_limit [env_or CLOCK_SKEW_PS 80]
set clock_names [env_or CLOCK_NAMES "clk_core clk_cfg"]

# Load one corner only, because a session with several mixes their latencies
set database [file join $flow_dir [env_or CLOCK_DB 6_final.odb]]
if {![file exists $database]} {
  puts "clock_report: CANNOT RUN: missing $database"
  exit 2
}
puts "clock_report: $corner corner, $database"
foreach lib [corner_libs [dict get $corner_codes $corner]] {
  read_liberty $lib
}
foreach macro $macro_masters {
  read_liberty [macro_lib $macro [dict get $corner_codes $corner]]
}
if {[file extension $database] eq ".def"} {
  read_kit_lefs
  read_def $database
} else {
  read_db $database
}
# Name nets apart from instances as the final stage does, so that a SPEF written after that
# renaming finds them (no net changes name on a final database)
puts "clock_report: renamed [rename_colliding_nets] nets that shared a name with an instance"
set_kit_rc

# Propagate the clocks as after the tree
set ::clock_tree_built 1
set sdc [env_or CLOCK_SDC constraints/func.sdc]
puts "clock_report: reading $sdc"
read_sdc $sdc

# Measure without the SDC's 5% derates, because the tree's limits are figures at a corner and
# sign-off adds its own on-chip variation
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set spef [env_or CLOCK_SPEF ""]
if {$spef ne ""} {
  puts "clock_report: reading $spef"
  read_spef $spef
} elseif {[env_or CLOCK_GLOBAL_ROUTES 0]} {
  puts "clock_report: estimating parasitics from the global routes"
  if {![grt::have_routes]} {
    puts "clock_report: FAIL $database holds no global routes"
    exit 1
  }
  estimate_parasitics -global_routing
} else {
  puts "clock_report: estimating parasitics from placement"
  estimate_parasitics -placement
}

# Count the buffers and inverters that a clock port drives, through clock gates
proc tree_cells {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return -1
  }
  set count 0
  set queue [list [$bterm getNet]]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {![string match ICG* $master]} {
        incr count
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $count
}

# Find every register and macro clock pin, once each
sta::worst_slack_cmd max
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set sinks [get_full_name $pin] $pin
}
foreach macro $macro_masters {
  set cells [get_cells -quiet -filter "ref_name == $macro"]
  if {[llength $cells] > 0} {
    foreach pin [get_pins -of_objects $cells -filter "is_clock == 1"] {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}
puts "clock_report: [dict size $sinks] register and macro clock pins"

# Take each sink's late rising arrival only. OpenSTA gives each pin the low end of its Liberty
# capacitance range in early arrivals and the high end, which is the nominal value, in late ones, so
# early and late differ at one corner without any derate and their spread is no skew of the tree.
set arrivals {}
set unclocked {}
foreach pin [dict values $sinks] {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict lappend arrivals $clock [expr {1e12 * [$path arrival]}]
}

# Judge each clock
set failed 0
foreach clock $clock_names {
  set buffers [tree_cells $clock]
  if {![dict exists $arrivals $clock]} {
    puts "clock_report: FAIL $corner $clock: no register or macro clock pin is reached"
    incr failed
    continue
  }
  set times [dict get $arrivals $clock]
  set latest [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$latest - $earliest}]
  set misses {}
  if {$buffers <= 0} {
    lappend misses "no tree ($buffers buffers below the pin)"
  }
  if {$latest > $insertion_limit} {
    lappend misses "insertion over $insertion_limit ps"
  }
  if {$skew > $skew_limit} {
    lappend misses "skew over $skew_limit ps"
  }
  set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
  puts [format "clock_report: %s %s %s: %d sinks, %d tree buffers, insertion max %.1f min %.1f mean %.1f ps, skew %.1f ps%s" \
    $verdict $corner $clock [llength $times] $buffers $latest $earliest $mean $skew \
    [expr {[llength $misses] ? "; [join $misses {; }]" : ""}]]
  puts [format "FIGURE clock_insertion_%s_%s_ps %.1f" $clock $corner $latest]
  puts [format "FIGURE clock_skew_%s_%s_ps %.1f" $clock $corner $skew]
  incr failed [llength $misses]
}
if {[llength $unclocked] > 0} {
  puts "clock_report: FAIL [llength $unclocked] clock pins reached by no propagated clock, such as [lrange $unclocked 0 2]"
  incr failed
}
puts "clock_report: [expr {$failed ? "FAIL" : "PASS"}] at the $corner corner (limits $insertion_limit ps insertion, $skew_limit ps skew)"
exit [expr {$failed ? 1 : 0}]
