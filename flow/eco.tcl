# Routed-database ECO

source [file join [file dirname [info script]] common.tcl]

set sdc_func [env_or SDC_FUNC constraints/func.sdc]
set hold_margin [env_or ECO_HOLD_MARGIN 20]
set ::clock_tree_built 1

set step [env_or ECO_STEP repair]
set routed_spef [file join $flow_dir 5_3_routed.spef]

# The repair step writes its placed and globally routed database before the detailed route, which
# runs in a step of its own (droute), so that the route can be run again from it alone
set placed_db 5_3_eco_placed.odb
read_stage_db [expr {$step in {droute guides} ? $placed_db : "5_route.odb"}]
puts "eco: renamed [rename_colliding_nets] nets that shared a name with an instance"

# Extract the routed wires in a session of their own, and repair in another that reads the SPEF,
# because extract_parasitics does not annotate the timer (run rel3's ECO read +88.2 ps setup and
# -32.1 ps hold without the SPEF, and -95.0 and -126.6 ps with it), and because extraction spoils
# the wires for the detailed router: on rel3's routed database, a detailed route after
# extract_parasitics in the same session read 2,310,251 violations by a third of its first round,
# and the same route without the extraction 4,018. The repair session leaves the wires as the
# routing stage wrote them.
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $::env(KIT_DIR) rcx_patterns.rules]
  write_spef $routed_spef
  puts "eco: wrote $routed_spef"
  exit
} elseif {$step ni {repair droute guides}} {
  error "unknown ECO_STEP $step (extract, repair, guides or droute)"
}

# Count the nets whose guides reach far beyond their pins: a span over twice the pins' half perimeter
# plus 60 um. On rel5b's ECO the incremental global route gave 22 nets such detours (the worst 486
# guides over 113 x 226 um for pins 98 um apart), and the detailed route followed them to -746.8 ps
# of setup. A fresh global route detours a net around the macros: rel6z's worst net, with pins over
# 34.3 um, had guides over 88.9 um. The repair step fails on any net over the bound.
proc guide_detours {block} {
  set detours {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      continue
    }
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach guide $guides {
      set box [$guide getBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    set pins [$net getTermBBox]
    set pin_span [expr {[$pins dx] + [$pins dy]}]
    set guide_span [expr {($x1 - $x0) + ($y1 - $y0)}]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    if {$guide_span > 2 * $pin_span + 60 * $dbu} {
      lappend detours [list [$net getName] [expr {$pin_span / double($dbu)}] [expr {$guide_span / double($dbu)}]]
    }
  }
  return [lsort -real -decreasing -index 2 $detours]
}
proc check_guides {block} {
  set detours [guide_detours $block]
  foreach detour [lrange $detours 0 4] {
    puts [format "eco: detour %s, pins over %.1f um, guides over %.1f um" {*}$detour]
  }
  if {[llength $detours] > 0} {
    error "eco: [llength $detours] nets have guides over more than twice their pins' half perimeter plus 60 um"
  }
  puts "eco: no net's guides reach far beyond its pins"
}
if {$step eq "guides"} {
  check_guides [ord::get_db_block]
  exit
}
# The repair reads the routed wires' parasitics ahead of the SDC, as sign-off does, because the SDC
# measures the port budgets from the register clock pin whose arrival lies nearest the mean, and
# picks it on the parasitics then loaded: on rel6e's repaired database, the input paths to
# u_front.u_port read -42.2 ps with the SDC read first and -51.8 ps with the SPEF read first
if {$step eq "repair"} {
  if {![file exists $routed_spef]} {
    error "eco: missing $routed_spef"
  }
  read_spef $routed_spef
}
read_sdc $sdc_func
set_dont_use $dont_use_cells
set_route_rules

# Time the shift paths too, as the tree stage does
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set block [ord::get_db_block]

if {$step eq "repair"} {
  # The check reads the guides into the global router, which fails (map::at) on the repaired
  # database, so only the repair step makes it; the detailed router reads the guides itself
  if {![grt::have_routes]} {
    error "eco: 5_route.odb holds no global routes"
  }

  # Report where the ECO starts
  report_slack_summary routed

  # Note every cell's master and place, so that the nets of changed cells can be found afterwards
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  # Note every net's guides. The incremental global route below gives new guides to nets that it
  # did not need to touch (337 of 2,277 sampled nets on run rel3's routed database, with no edit at
  # all), and the detailed router then reads their kept wires against guides that no longer hold
  # them: rel3's ECO, which also routed without the routing stage's layer rules, read 5.9 million
  # violations in its first round and broke the connectivity of 5,173 nets.
  proc net_guides {net} {
    set list {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      lappend list [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] \
        [$guide isConnectedToTerm]]
    }
    return $list
  }
  proc net_terms {net} {
    set terms {}
    foreach pin [$net getITerms] {
      lappend terms [[$pin getInst] getName]/[[$pin getMTerm] getName]
    }
    foreach port [$net getBTerms] {
      lappend terms [$port getName]
    }
    return [lsort $terms]
  }
  proc guide_snapshot {block} {
    set guides [dict create]
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        dict set guides [$net getName] [list [net_terms $net] [net_guides $net]]
      }
    }
    return $guides
  }
  proc restore_guides {net list} {
    set tech [[ord::get_db] getTech]
    $net clearGuides
    foreach item $list {
      lassign $item layer via x0 y0 x1 y1 congested jumper term
      set box [odb::Rect]
      $box init $x0 $y0 $x1 $y1
      set guide [odb::dbGuide_create $net [$tech findLayer $layer] \
        [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}] $box $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
  }
  set guides_before [guide_snapshot $block]

  # Drop every signal net's wires ahead of the incremental global route, which counts kept wires as
  # obstructions: on rel5's routed database it saw 2,731,607 units of routing resource with the wires
  # kept and 5,024,928 with them dropped (the routing stage's 5,024,909), ran out of room, and gave
  # 65 repaired nets detours of up to 339 um for pins 98 um apart (run rel5b). The timer keeps the
  # parasitics read from the SPEF; the slack summary below shows that it is unchanged. The detailed
  # route then routes every net afresh inside its guides, as rel5b's third route attempt did
  # (52,591 violations to none). Every net whose pins did not change gets its routing stage's guides
  # back, so that its new wires follow the old ones that the SPEF describes: a fresh global route of
  # every net (run rel6z) left 234 pins over the slew limit at SS, where these guides left 5 (rel6e).
  set dropped 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  puts "eco: dropped the wires of all $dropped routed signal nets"
  report_slack_summary routed-unwired

  # Repair slew and capacitance on the routed wires with a margin, because the new nets are timed
  # without wires until they are routed; then setup on every violating endpoint with a margin, and
  # hold with a margin; legalise only what the repair added or resized
  remove_fillers
  global_route -start_incremental
  repair_design -verbose -slew_margin [env_or ECO_SLEW_MARGIN 15] -cap_margin [env_or ECO_CAP_MARGIN 10]
  repair_timing -setup -setup_margin [env_or ECO_SETUP_MARGIN 10] -repair_tns [env_or ECO_REPAIR_TNS 100] \
    -max_utilization 75 -max_passes [env_or ECO_MAX_PASSES 100]
  repair_timing -hold -hold_margin $hold_margin -max_utilization 75
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Note every net on a cell that is new, resized or moved; these nets keep the incremental global
  # route's new guides, and every other net gets its guides from the routing stage back
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  # and every net whose pins changed, as where a repair removed a buffer and joined its two nets
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && ![dict exists $touched $name] && (![dict exists $guides_before $name]
        || [lindex [dict get $guides_before $name] 0] ne [net_terms $net])} {
      dict set touched $name $net
    }
  }
  puts "eco: [llength $changed] cells added or resized, [dict size $touched] nets with changed pins"
  global_route -end_incremental -allow_congestion

  # Give every net whose pins did not change its guides from the routing stage back
  set restored 0
  set kept 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched $name]} {
      continue
    }
    incr kept
    set old [lindex [dict get $guides_before $name] 1]
    if {[net_guides $net] ne $old} {
      restore_guides $net $old
      incr restored
    }
  }
  puts "eco: $kept nets kept their pins; the guides of $restored of them were given back"
  write_db [file join $flow_dir $placed_db]
  check_guides $block
  puts "eco: wrote [file join $flow_dir $placed_db]"
  exit
}

# Detailed route of every signal net inside its guides; the repair step dropped all wires
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    error "eco: [$net getName] still has wires in $placed_db"
  }
}
set route_args [list -output_drc [file join $flow_dir 5_3_eco_drc.rpt] \
  -droute_end_iter [env_or ECO_END_ITERATION 20] -verbose 1]
detailed_route {*}$route_args
# Rerouted long nets can break the antenna rule again: repair as the routing stage does
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

# Fill and tie the new cells to the supplies
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
connect_supplies
if {[catch {check_placement -verbose} message]} {
  puts "eco: check_placement failed: $message"
}

# Write the database, then extract again and report; the final stage extracts afresh
write_db [file join $flow_dir 5_3_eco.odb]
puts "eco: wrote [file join $flow_dir 5_3_eco.odb]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::env(KIT_DIR) rcx_patterns.rules]
write_spef [file join $flow_dir 5_3_eco.spef]
read_spef [file join $flow_dir 5_3_eco.spef]
report_slack_summary eco
