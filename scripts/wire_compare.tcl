# Wire estimate against routed wires

# WIRE_SIDE=routed reads the routed database with its extracted SPEF, WIRE_SIDE=estimate the globally
# routed database with the routing stage's global-route estimate (WIRE_ESTIMATE_RC=kit for the kit's
# values alone). Each writes its wire lengths by layer, its slack and its worst setup paths into
# WIRE_OUT; the estimate side also reports the routed side's paths, pin for pin.
# scripts/wire_compare.py compares the two. Neither database is written.
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow route_rc.tcl]

set side [env_or WIRE_SIDE estimate]
set out_dir [env_or WIRE_OUT [file join $flow_dir wires]]
set path_count [env_or WIRE_PATHS 100]
file mkdir $out_dir

# Read the database
read_kit_libs
if {$side eq "routed"} {
  read_db [file join $flow_dir [env_or WIRE_DB 5_route.odb]]
  puts "wire_compare: renamed [rename_colliding_nets] nets that shared a name with an instance"
} elseif {$side eq "estimate"} {
  read_db [file join $flow_dir [env_or WIRE_DB 5_1_grt.odb]]
} else {
  error "unknown WIRE_SIDE $side (routed or estimate)"
}
set_kit_rc
if {$side eq "estimate" && [env_or WIRE_ESTIMATE_RC route] eq "route"} {
  set_route_estimate_rc
}

# Source a trial setting of the estimate
set trial_rc [env_or WIRE_RC ""]
if {$trial_rc ne ""} {
  puts "wire_compare: trial estimate from $trial_rc"
  source $trial_rc
}
utl::redirectFileBegin [file join $out_dir layer_rc_$side.txt]
report_layer_rc -corner slow
utl::redirectFileEnd

# Load the wires ahead of the SDC, as the ECO and sign-off do, because the SDC takes its port budgets
# from the register clock pin nearest the mean arrival on the parasitics then loaded.
# WIRE_SDC_FIRST=1 reads the SDC first, as the routing stage does.
set sdc_first [env_or WIRE_SDC_FIRST 0]
set ::clock_tree_built 1
if {$sdc_first} {
  read_sdc [env_or SDC_FUNC constraints/func.sdc]
}
set_route_rules
if {$side eq "routed"} {
  read_spef [file join $flow_dir [env_or WIRE_SPEF 5_3_routed.spef]]
  report_wire_length -net [get_nets *] -detailed_route -verbose \
    -file [file join $out_dir lengths_routed.csv] > /dev/null
} else {
  estimate_parasitics -global_routing -spef_file [file join $out_dir estimate.spef]
  report_wire_length -net [get_nets *] -global_route -verbose \
    -file [file join $out_dir lengths_estimate.csv] > /dev/null
}
if {!$sdc_first} {
  read_sdc [env_or SDC_FUNC constraints/func.sdc]
}

# Time the shift paths apart from the enable, as the tree stage and the ECO do
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
report_slack_summary wire_compare-$side

# Find a pin or port by its full name
proc pin_object {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  return [sta::find_pin $name]
}

# Report one path pin for pin. A register start is given by its cell, with its output as the first
# point through, because a path with ideal clocks starts at the output pin.
proc report_one_path {start through end file_name} {
  set from [pin_object $start]
  if {[string first / $start] >= 0} {
    if {[get_property $from direction] eq "output"} {
      set through [linsert $through 0 $start]
    }
    set from [get_cells -of_objects $from]
  }
  set through_args {}
  foreach pin $through {
    lappend through_args -through [pin_object $pin]
  }
  set handle [open $file_name a]
  puts $handle "wire_compare path $start -> $end"
  close $handle
  if {[catch {report_checks -from $from {*}$through_args -to [pin_object $end] -path_delay max -scenes slow \
      -format full_clock_expanded -fields {cap slew input_pins} -digits 2 >> $file_name} message]} {
    set handle [open $file_name a]
    puts $handle "wire_compare not found: $message"
    close $handle
  }
}

# Note the worst paths' pins, one path for each endpoint
set paths {}
foreach path_end [find_timing_paths -path_delay max -scene slow -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set pins [lreverse [lmap pin [[$path_end path] pins] {get_full_name $pin}]]
  set through [lrange $pins [expr {[lsearch -exact $pins $start] + 1}] end-1]
  lappend paths [list $start $through $end [expr {1e12 * [$path_end slack]}]]
}
set handle [open [file join $out_dir paths_$side.tcl] w]
puts $handle [list set paths $paths]
close $handle

# Report the own worst paths
set report [file join $out_dir report_$side.txt]
file delete $report
foreach path $paths {
  report_one_path {*}[lrange $path 0 2] $report
}

# Report the routed side's worst paths on the estimate
set routed_paths [file join $out_dir paths_routed.tcl]
if {$side eq "estimate" && [file exists $routed_paths]} {
  source $routed_paths
  set report [file join $out_dir report_estimate_on_routed.txt]
  file delete $report
  foreach path $paths {
    report_one_path {*}[lrange $path 0 2] $report
  }
  puts "wire_compare: reported [llength $paths] routed paths on the estimate"
}
puts "wire_compare: wrote $out_dir"
