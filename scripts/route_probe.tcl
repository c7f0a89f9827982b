# Global-route probe

# Route a stage database globally with the given layer adjustments and rounds, and print the
# router's resource and overflow tables. ROUTE_PROBE_STRIP=1 first removes the supply vias
# outside the macros, to show what the rail stacks cost. The database is read, never written.
source [file join [file dirname [info script]] .. flow common.tcl]

read_stage_db [env_or ROUTE_PROBE_DB 3_4_place.odb]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M6-$max_route_layer
foreach {layer adjustment} [env_or ROUTE_ADJUSTMENT {M2 0.5 M3 0.4 M4 0.2 M5 0.15 M6 0.05 M7 0.05}] {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Remove the supply vias outside the macros
if {[env_or ROUTE_PROBE_STRIP 0]} {
  set block [ord::get_db_block]
  set macros [macro_boxes]
  set removed 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[lsearch {M2 M3 M4 M5 M6 M7 M8} [[$via getBottomLayer] getName]] < 0} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set inside [on_macro $macros $x $y]
        if {!$inside} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  puts "route_probe: removed $removed supply vias outside the macros"
}

# Route and report
global_route -congestion_iterations [env_or ROUTE_PROBE_ROUNDS 0] -allow_congestion -verbose
