# Clock arrival map

source flow/common.tcl

set corner [env_or CLOCK_CORNER slow]
set database [file join $flow_dir [env_or CLOCK_DB 4_cts.odb]]
set picture [env_or CLOCK_MAP runs/pictures/clock_map.png]
if {![file exists $database]} {
  puts "clock_map: missing $database"
  exit 2
}

# Load one corner, as the clock report does
puts "clock_map: $corner corner, $database"
read_clock_corner $corner $database

# Take the late arrival at every clk_core register and macro clock pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sinks {}
foreach pin [concat [all_registers -clock_pins -edge_triggered] \
    [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7_*"] -filter "is_clock == 1"]] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![string match "* clk_core ^ (clock prop*" [$path tag]]} {
    continue
  }
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  lappend sinks [list [expr {1e12 * [$path arrival]}] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set arrivals [lmap sink $sinks {lindex $sink 0}]
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
puts [format "clock_map: %d clk_core sinks from %.1f to %.1f ps" [llength $sinks] $earliest $latest]

# Colour by 10 ps bands from the earliest sink
set colours {#313695 #4575b4 #74add1 #abd9e9 #e0f3f8 #fee090 #fdae61 #f46d43 #d73027 #a50026}
proc colour {arrival} {
  set band [expr {min(int(($arrival - $::earliest) / 10.0), [llength $::colours] - 1)}]
  return [lindex $::colours $band]
}

# Draw the die with its macros and sinks, and a histogram below
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set scale [expr {860.0 / $die_width}]
set map_height [expr {round($die_height * $scale)}]
set chart_top [expr {$map_height + 50}]
set height [expr {$chart_top + 230}]
set svg [open [file rootname $picture].svg w]
puts $svg "<svg xmlns=\"http://www.w3.org/2000/svg\" width=\"900\" height=\"$height\" font-family=\"DejaVu Sans\" font-size=\"12\">"
puts $svg "<rect width=\"900\" height=\"$height\" fill=\"white\"/>"
puts $svg "<rect x=\"20\" y=\"20\" width=\"860\" height=\"$map_height\" fill=\"#f4f4f4\" stroke=\"black\"/>"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $svg [format "<rect x=\"%.1f\" y=\"%.1f\" width=\"%.1f\" height=\"%.1f\" fill=\"#cccccc\"/>" \
      [expr {20 + [$box xMin] / double($dbu) * $scale}] [expr {20 + ($die_height - [$box yMax] / double($dbu)) * $scale}] \
      [expr {[$box getDX] / double($dbu) * $scale}] [expr {[$box getDY] / double($dbu) * $scale}]]
  }
}
foreach sink [lsort -real -index 0 $sinks] {
  lassign $sink arrival x y
  puts $svg [format "<circle cx=\"%.1f\" cy=\"%.1f\" r=\"1.6\" fill=\"%s\"/>" \
    [expr {20 + $x * $scale}] [expr {20 + ($die_height - $y) * $scale}] [colour $arrival]]
}

# Histogram in 5 ps bins
set bins {}
foreach arrival $arrivals {
  dict incr bins [expr {int(floor($arrival / 5.0))}]
}
set first_bin [tcl::mathfunc::min {*}[dict keys $bins]]
set last_bin [tcl::mathfunc::max {*}[dict keys $bins]]
set tallest [tcl::mathfunc::max {*}[dict values $bins]]
set bar_width [expr {min(40.0, 800.0 / ($last_bin - $first_bin + 1))}]
for {set bin $first_bin} {$bin <= $last_bin} {incr bin} {
  set count [expr {[dict exists $bins $bin] ? [dict get $bins $bin] : 0}]
  set bar [expr {170.0 * $count / $tallest}]
  set x [expr {60 + ($bin - $first_bin) * $bar_width}]
  puts $svg [format "<rect x=\"%.1f\" y=\"%.1f\" width=\"%.1f\" height=\"%.1f\" fill=\"%s\" stroke=\"white\"/>" \
    $x [expr {$chart_top + 170 - $bar}] $bar_width $bar [colour [expr {$bin * 5.0 + 2.5}]]]
  if {$bin % 4 == 0} {
    puts $svg [format "<text x=\"%.1f\" y=\"%d\">%d</text>" $x [expr {$chart_top + 188}] [expr {$bin * 5}]]
  }
}
puts $svg [format "<text x=\"60\" y=\"%d\">%s corner, %d sinks of clk_core, %.1f to %.1f ps from the pin (bands of 10 ps)</text>" \
  [expr {$chart_top + 210}] $corner [llength $sinks] $earliest $latest]
puts $svg [format "<text x=\"20\" y=\"%d\">%d</text>" [expr {$chart_top + 10}] $tallest]
puts $svg "</svg>"
close $svg

# Convert to PNG and keep only the picture
exec convert [file rootname $picture].svg -colors 32 PNG8:$picture
file delete [file rootname $picture].svg
puts "clock_map: wrote $picture"
