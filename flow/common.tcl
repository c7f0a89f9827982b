# Kit views and corners

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set kit_dir [env_or KIT_DIR ""]
if {$kit_dir eq "" || ![file isdirectory $kit_dir]} {
  error "KIT_DIR is not set or is not a directory: '$kit_dir'"
}
set flow_dir [env_or FLOW_DIR build/flow]
file mkdir $flow_dir
set_thread_count [env_or THREADS 4]

# Threshold flavours in the order synthesis prefers them
set vt_tags {}
foreach vt [env_or ASAP7_USE_VT "LVT RVT SLVT"] {
  lappend vt_tags [string map {VT ""} $vt]
}

proc kit_file {pattern} {
  set found [lsort [glob -nocomplain -directory $::kit_dir {*}$pattern]]
  if {[llength $found] == 0} {
    error "no file in $::kit_dir matches $pattern"
  }
  return [lindex $found 0]
}

# Macro masters of the design
set macro_masters {fakeram7_128x64 fakeram7_64x28}

# Read the physical views once per session
proc read_kit_lefs {} {
  read_lef [kit_file {lef/asap7_tech_1x_*.lef}]
  foreach tag $::vt_tags {
    read_lef [kit_file [list lef/asap7sc7p5t_28_${tag}_1x_*.lef]]
  }
  foreach macro $::macro_masters {
    read_lef [kit_file [list lef/$macro.lef]]
  }
}

# Liberty by corner: SS 0.63 V 100 C and FF 0.77 V 25 C
proc corner_libs {code} {
  set files {}
  foreach tag $::vt_tags {
    foreach family {AO INVBUF OA SIMPLE} {
      lappend files [kit_file [list lib/NLDM/asap7sc7p5t_${family}_${tag}VT_${code}_nldm_211120.lib* \
        lib/NLDM/asap7sc7p5t_${family}_${tag}VT_${code}_nldm_220122.lib*]]
    }
    lappend files [kit_file [list lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_${code}_nldm_220123.lib*]]
  }
  return $files
}

# Macro views: a corner's own view where the kit copy has one, else the single view
proc macro_lib {macro code} {
  set corner_view [glob -nocomplain -directory $::kit_dir \
    lib/NLDM/${macro}_${code}.lib lib/NLDM/${macro}_[string tolower $code].lib lib/${macro}_${code}.lib]
  if {[llength $corner_view] > 0} {
    return [lindex $corner_view 0]
  }
  return [kit_file [list lib/NLDM/$macro.lib lib/$macro.lib]]
}

proc read_kit_libs {} {
  define_corners slow fast
  foreach {corner code} {slow SS fast FF} {
    foreach lib [corner_libs $code] {
      read_liberty -corner $corner $lib
    }
    foreach macro $::macro_masters {
      read_liberty -corner $corner [macro_lib $macro $code]
    }
  }
}

# Wire parasitics for estimates
proc set_kit_rc {} {
  source [kit_file {setRC.tcl}]
  # Give M8 and M9 the extraction rules' resistance, because the kit leaves them at zero.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
  # Estimate the clock tree's nets on M6 and M7, where global routing keeps them, instead of the
  # kit's 51 ohm/um average. Leaf nets to the flops are estimated as signal nets.
  set_wire_rc -clock -layers {M6 M7}
}

# Rows and routing tracks
proc make_kit_tracks {} {
  source [kit_file {openRoad/make_tracks.tcl}]
}

# Signal and clock layer range
set min_route_layer M2
set max_route_layer M7

# Layer range and reserve of the global router, the same in the routing and the ECO stage. M2 and
# M3 keep more in reserve than the upper layers. With 0.25 on every layer, global routing loaded M2
# and M3 to 35% and 46% of their tracks and M6 and M7 to 11%, which leaves the detailed router
# little room beside the pins. M4 to M7 keep less in reserve, because at 0.3 to 0.15 there 47
# edges stayed overflowed beside the inner data column's pins after ten rounds
proc set_route_rules {} {
  set_routing_layers -signal $::min_route_layer-$::max_route_layer -clock M6-$::max_route_layer
  foreach {layer adjustment} [env_or ROUTE_ADJUSTMENT {M2 0.5 M3 0.4 M4 0.2 M5 0.15 M6 0.05 M7 0.05}] {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Cells held out of repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* ICGx*DC_ASAP7*}

# Outlines of the macros, and whether a point lies on one (edges included)
proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  return $boxes
}

proc on_macro {boxes x y} {
  foreach box $boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc read_stage_db {name} {
  set path [file join $::flow_dir $name]
  if {![file exists $path]} {
    error "missing stage database $path"
  }
  read_kit_libs
  read_db $path
  set_kit_rc
}

# Load one corner's views and a database, with clocks propagated as after the tree and without the
# SDC's derates, then read CLOCK_SPEF where given, or else estimate from the global routes
# (CLOCK_GLOBAL_ROUTES=1) or from placement. A session with several corners mixes their latencies.
proc read_clock_corner {corner database} {
  set code [dict get {slow SS fast FF} $corner]
  foreach lib [corner_libs $code] {
    read_liberty $lib
  }
  foreach macro $::macro_masters {
    read_liberty [macro_lib $macro $code]
  }
  read_db $database
  rename_colliding_nets
  set_kit_rc
  set ::clock_tree_built 1
  read_sdc [env_or CLOCK_SDC constraints/func.sdc]
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set spef [env_or CLOCK_SPEF ""]
  if {$spef ne ""} {
    puts "reading $spef"
    read_spef $spef
  } elseif {[env_or CLOCK_GLOBAL_ROUTES 0]} {
    puts "estimating parasitics from the global routes"
    estimate_parasitics -global_routing
  } else {
    puts "estimating parasitics from placement"
    estimate_parasitics -placement
  }
  sta::worst_slack_cmd max
}

# Rename each net that shares its name with an instance, because Verilog gives both one namespace
# and SPEF one name map: the clock trunk and the scan enable tree name them alike. Returns the count.
proc rename_colliding_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    set suffix 0
    while {[$block findNet ${name}_net$suffix] ne "NULL"} {
      incr suffix
    }
    $net rename ${name}_net$suffix
    incr renamed
  }
  return $renamed
}

# Tie every cell's supply pins. global_connect passes over dont_touch cells, which left the 1,579
# clock tree cells of run rel4 on no supply net, so their mark is lifted while it runs.
proc connect_supplies {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

# Worst slack and TNS in ps of one corner, from the worst path of each endpoint, as report_checks
# finds them. The timer's own running figures (sta::worst_slack_scene and
# sta::total_negative_slack_scene_cmd) are not used, because they keep an endpoint's slack from a
# moment when its required time was not yet found: after replace_cell with a pin's slack read
# between the swaps, they read -812.7 ps for a register input whose own slack was +573.6 ps, minus
# its data arrival, until the next full timing update.
proc slack_figures {scene side} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  set endpoints [dict create]
  foreach path_end [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 -group_path_count 100000 \
      -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
      dict set endpoints $pin $slack
    }
  }
  set total 0.0
  foreach slack [dict values $endpoints] {
    set total [expr {$total + $slack}]
  }
  return [list $worst $total [dict size $endpoints]]
}

# Worst slack and TNS, setup at the slow corner and hold at the fast one
proc report_slack_summary {label} {
  foreach {scene side} {slow max fast min} {
    lassign [slack_figures $scene $side] worst total count
    puts [format "%s: %s %s worst slack %.1f ps, TNS %.1f ps on %d endpoints" $label $scene $side $worst $total $count]
  }
}

# Note every cell's master, place and orientation
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# Legalise only the cells that a repair added or resized. detailed_placement puts every cell back
# in its row's orientation: on a legal database it moved no cell but undid the tree stage's
# mirroring, added 1% of wire, and the incremental route of the nets it touched read setup 46 ps worse
proc legalise {snapshot label} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [lindex [dict get $snapshot $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "$label: legalised with [llength $locked] cells held in place"
}

# Every net's pins by name, and every signal net's pins, so that a repair's changes can be found
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc pins_snapshot {} {
  set snapshot [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set snapshot [$net getName] [net_pins $net]
    }
  }
  return $snapshot
}

# Drop the wires of the signal nets whose pins changed, or that reach a cell that was added, resized
# or moved, since the two snapshots; returns the names of those cells and the nets
proc drop_changed_wires {snapshot pins_before} {
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] \
        || [lrange [dict get $snapshot $name] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend moved $name
    }
  }
  set dropped {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] in $moved} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend dropped $net
    }
  }
  return [list $moved $dropped]
}
