# Global-route wire parasitics

# Wire parasitics of the global routes, fitted to run rel9's routed wires on the nets of its worst setup
# paths. Those routed wires carry more capacitance per um than the kit's averages (M5 15% more, M7
# 50%), their pin access on M2 adds resistance, and they have 1.7 times the global routes' vias.
# Call it only where global routes are estimated, after set_kit_rc: the extractor takes its via
# resistance from the same setting, and the tree stage's clock wires keep the kit's M6 and M7. It lives
# apart from common.tcl so that only the routing stage depends on it.
proc set_route_estimate_rc {} {
  foreach {layer resistance capacitance} {
    M2 5.70e-2 2.05e-1
    M3 3.63e-2 1.57e-1
    M4 2.03e-2 2.00e-1
    M5 1.93e-2 1.97e-1
    M6 1.19e-2 1.60e-1
    M7 1.25e-2 2.25e-1
  } {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  foreach {via resistance} {V1 2.9e-2 V2 2.9e-2 V3 2.9e-2 V4 2.0e-2 V5 2.0e-2 V6 1.4e-2 V7 1.4e-2} {
    set_layer_rc -via $via -resistance $resistance
  }
}
