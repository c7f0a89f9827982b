# Clock insertion budget

source flow/common.tcl

set corner [env_or CLOCK_CORNER slow]
if {$corner ni {slow fast}} {
  puts "clock_budget: CANNOT RUN: corner '$corner' is neither slow nor fast"
  exit 2
}
set database [file join $flow_dir [env_or CLOCK_DB 6_final.odb]]
if {![file exists $database]} {
  puts "clock_budget: CANNOT RUN: missing $database"
  exit 2
}

# Load one corner, as the clock report does
puts "clock_budget: $corner corner, $database"
read_clock_corner $corner $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Late rising arrival of a pin in ps
proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {1e12 * [$path arrival]}]
}

# Name the purpose of a clock cell from the names that the tree stage gives
proc stage_role {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  switch -regexp -matchvar match -- $name {
    {^clk_core_trunk_} {return trunk}
    {^clk_core_tree_([0-9]+)_} {return "tree level [lindex $match 1]"}
    {^clk_core_macro_root$} {return "data macro root"}
    {^clk_core_macro_(tag_)?pad_} {return "macro pad"}
    {^clk_core_macro_[0-9]+$} {return "macro leaf"}
    {^clk_core_delay_} {return "delay buffer"}
    {^clk_core_pad_[0-9]+_clone_} {return "register pad clone"}
    {^clk_core_pad_} {return "register pad"}
    {^clk_leaf_} {return "leaf"}
  }
  if {[string match ICG* $master]} {
    return [expr {[string match *_clone_* $name] ? "gate clone" : "gate"}]
  }
  return "other"
}

# Half perimeter of a net's pins in um
proc net_span {net} {
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  foreach pin [$net getITerms] {
    lassign [[$pin getInst] getLocation] x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set x_max [expr {max($x_max, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set y_max [expr {max($y_max, [$box yMin])}]
  }
  return [expr {($x_max - $x_min + $y_max - $y_min) / double($::dbu)}]
}

# Walk a sink's clock path from the port: one stage a cell, with its input wire, cell delay,
# fan-out and span of the net it drives
proc clock_stages {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  set pins [$path pins]
  if {[get_full_name [lindex $pins 0]] ne "clk_core"} {
    set pins [lreverse $pins]
  }
  set stages {}
  set previous_time 0.0
  set input_time ""
  set input_wire 0.0
  foreach step $pins {
    set time [arrival $step]
    if {[$step is_top_level_port]} {
      set previous_time $time
      continue
    }
    if {[$step is_load]} {
      set input_wire [expr {$time - $previous_time}]
      set input_time $time
    } else {
      set inst [sta::sta_to_db_inst [$step instance]]
      set net [[sta::sta_to_db_pin $step] getNet]
      set fanout [expr {[llength [$net getITerms]] - 1}]
      lappend stages [list [$inst getName] [[$inst getMaster] getName] [stage_role $inst] \
        $input_wire [expr {$time - $input_time}] $fanout [net_span $net]]
    }
    set previous_time $time
  }
  lappend stages [list [get_full_name $pin] sink sink $input_wire 0.0 0 0.0]
  return $stages
}

# Find the data macro columns and the channel between them
set data_macros [get_cells -filter "ref_name == fakeram7_128x64"]
set columns {}
foreach cell $data_macros {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  dict lappend columns [$box xMin] $box
}
if {[dict size $columns] != 2} {
  puts "clock_budget: CANNOT RUN: [dict size $columns] data macro columns, two expected"
  exit 2
}
lassign [lsort -integer [dict keys $columns]] west_x east_x
set channel_west [[lindex [dict get $columns $west_x] 0] xMax]
set channel_east $east_x
set column_south 1e12
set column_north -1e12
foreach box [concat {*}[dict values $columns]] {
  set column_south [expr {min($column_south, [$box yMin])}]
  set column_north [expr {max($column_north, [$box yMax])}]
}
puts [format "clock_budget: channel from x %.1f to %.1f um, y %.1f to %.1f um" \
  [expr {$channel_west / double($dbu)}] [expr {$channel_east / double($dbu)}] \
  [expr {$column_south / double($dbu)}] [expr {$column_north / double($dbu)}]]

# Sort clk_core's sinks into data macros, tag macros, channel flops and other flops
set sinks {}
foreach pin [concat [all_registers -clock_pins -edge_triggered] \
    [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7_*"] -filter "is_clock == 1"]] {
  dict set sinks [get_full_name $pin] $pin
}
set groups {}
set all_arrivals {}
foreach pin [dict values $sinks] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![string match "* clk_core ^ (clock prop*" [$path tag]]} {
    continue
  }
  set time [expr {1e12 * [$path arrival]}]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  if {$master eq "fakeram7_128x64"} {
    set group "data macros"
  } elseif {$master eq "fakeram7_64x28"} {
    set group "tag macros"
  } elseif {$x >= $channel_west && $x <= $channel_east && $y >= $column_south && $y <= $column_north} {
    set group "channel flops"
  } else {
    set group "other flops"
  }
  dict lappend groups $group [list $time $pin]
  lappend all_arrivals $time
}
set latest [tcl::mathfunc::max {*}$all_arrivals]
set earliest [tcl::mathfunc::min {*}$all_arrivals]
puts [format "clock_budget: %d clk_core sinks from %.1f to %.1f ps, skew %.1f ps" \
  [llength $all_arrivals] $earliest $latest [expr {$latest - $earliest}]]

# Report each group's arrivals and the stages of its latest sink
set budgets {}
foreach group {"data macros" "channel flops" "other flops" "tag macros"} {
  if {![dict exists $groups $group]} {
    continue
  }
  set sorted [lsort -real -decreasing -index 0 [dict get $groups $group]]
  set times [lmap entry $sorted {lindex $entry 0}]
  puts [format "clock_budget: %s: %d sinks, %.1f to %.1f ps, mean %.1f ps" $group [llength $times] \
    [lindex $times end] [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  set stages [clock_stages [lindex $sorted 0 1]]
  dict set budgets $group $stages
  puts [format "  %-44s %-22s %-18s %6s %6s %6s %4s %6s" stage cell role wire cell sum loads span]
  set sum 0.0
  foreach stage $stages {
    lassign $stage name master role wire delay fanout span
    set sum [expr {$sum + $wire + $delay}]
    puts [format "  %-44s %-22s %-18s %6.1f %6.1f %6.1f %4d %6.1f" \
      [string range $name end-43 end] $master $role $wire $delay $sum $fanout $span]
  }
}

# Sum each group's latest path by role: levels, cell delay and wire delay into the cells
puts "clock_budget: latest sink of each group by role (levels, cell ps, wire ps)"
set roles {}
foreach stages [dict values $budgets] {
  foreach stage $stages {
    if {[lindex $stage 2] ni $roles} {
      lappend roles [lindex $stage 2]
    }
  }
}
puts [format "  %-18s %s" role [join [lmap group [dict keys $budgets] {format %-22s $group}] ""]]
foreach role $roles {
  set cells {}
  foreach group [dict keys $budgets] {
    set levels 0
    set delay 0.0
    set wire 0.0
    foreach stage [dict get $budgets $group] {
      if {[lindex $stage 2] eq $role} {
        incr levels
        set wire [expr {$wire + [lindex $stage 3]}]
        set delay [expr {$delay + [lindex $stage 4]}]
      }
    }
    lappend cells [format "%-22s" [format "%d, %.1f, %.1f" $levels $delay $wire]]
  }
  puts [format "  %-18s %s" $role [join $cells ""]]
}
