# Clock tree

source [file join [file dirname [info script]] common.tcl]

set sdc_func [env_or SDC_FUNC constraints/func.sdc]
set hold_margin [env_or HOLD_MARGIN 15]

# Build the clk_core tree from SLVT cells, because in LVT its nine stages took 360 ps on average,
# against an insertion limit of 350 ps
set clock_vt [env_or CLOCK_VT SL]
set trunk_cell [env_or TRUNK_CELL BUFx16f_ASAP7_75t_$clock_vt]
set trunk_count [env_or TRUNK_COUNT 3]

read_stage_db 3_4_place.odb
read_sdc $sdc_func
set_dont_use $dont_use_cells

# Time the shift paths too, so that hold repair covers them. The sign-off modes hold scan_en
# by case analysis; the flow leaves it free.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Let repair buffer the scan enable, which placement left alone
[[$block findBTerm scan_en] getNet] setDoNotTouch 0

# Take the macros' clock pins off the clock net. They join the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk_core"} {
    error "cts: macro [$inst getName] has no clk pin on clk_core"
  }
  $pin disconnect
  lappend macro_clock_pins $pin
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off clk_core"

# Split pins into regions of at most limit pins, and at most span across (half-perimeter, in database
# units) where a span is given, by halving the wider side at the median
proc split_by_place {pins limit {span 0}} {
  set points {}
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    lappend points [list $pin $x $y]
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set wide [expr {$span > 0 && $x_max - $x_min + $y_max - $y_min > $span}]
  if {[llength $pins] <= 1 || ([llength $pins] <= $limit && !$wide)} {
    return [list $pins]
  }
  set axis [expr {$x_max - $x_min >= $y_max - $y_min ? 1 : 2}]
  set sorted {}
  foreach point [lsort -integer -index $axis $points] {
    lappend sorted [lindex $point 0]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_by_place [lrange $sorted $half end] $limit $span]]
}

# Drive pins from a new buffer at their centre
proc drive_from_buffer {pins master name} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set parent [[lindex $pins 0] getNet]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  return $net
}

# Put the free registers of clk_core behind pad buffers at the level of the clock gates, in regions of
# at most as many flops as a gate drives and 80 um across, so that gated and free branches have the
# same depth
set pad_master [$db findMaster [env_or PAD_CELL BUFx4_ASAP7_75t_$clock_vt]]
set region_limit [env_or PAD_REGION 128]
set region_span [expr {[env_or PAD_SPAN 80] * $dbu}]
set free_registers {}
set gates {}
set clock_net [$block findNet clk_core]
foreach pin [$clock_net getITerms] {
  if {![$pin isInputSignal]} {
    continue
  }
  if {[string match ICG* [[[$pin getInst] getMaster] getName]]} {
    lappend gates [$pin getInst]
  } else {
    lappend free_registers $pin
  }
}
set pad_nets {}
set index 0
foreach region [split_by_place $free_registers $region_limit $region_span] {
  lappend pad_nets [drive_from_buffer $region $pad_master clk_core_pad_$index]
  incr index
}
puts "cts: [llength $free_registers] free registers behind $index pad buffers, [llength $gates] clock gates"

# Clone every gate or pad into parts of at most 20 flops within 30 um, one copy for each part, placed
# at that part's centre with its inputs on the original's nets, and let each copy drive its flops
# without a leaf buffer. On rel9's tree the leaf level took 28 to 38 ps of cell and wire below every
# gate. A single gate across the register file took 181 ps on routed wires, and cloned, the long wire
# lies on the enable, a data net that repair can buffer.
set clone_size [env_or CLONE_SIZE 20]
set clone_span [expr {[env_or CLONE_SPAN 30] * $dbu}]
set branch_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend branch_nets [[$inst findITerm GCLK] getNet]
  }
}
set clone_nets {}
set spread_count 0
set enable_master [$db findMaster [env_or ENABLE_CELL BUFx4_ASAP7_75t_L]]
foreach net [concat $pad_nets $branch_nets] {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    } else {
      set driver [$pin getInst]
      set output $pin
    }
  }
  set parts [split_by_place $loads $clone_size $clone_span]
  lappend clone_nets $net
  if {[llength $parts] == 1} {
    continue
  }
  incr spread_count
  set copies [list $driver]
  set part_index 0
  foreach part $parts {
    set sum_x 0
    set sum_y 0
    foreach pin $part {
      lassign [[$pin getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $part]}]
    set y [expr {$sum_y / [llength $part]}]

    # Keep the first part on the original
    if {$part_index == 0} {
      $driver setLocation $x $y
      incr part_index
      continue
    }

    # Copy the driver and move the part's flops to the copy
    set name [$driver getName]_clone_$part_index
    set clone [odb::dbInst_create $block [$driver getMaster] $name]
    lappend copies $clone
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        [$clone findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
      }
    }
    set clone_net [odb::dbNet_create $block $name]
    $clone_net setSigType CLOCK
    [$clone findITerm [[$output getMTerm] getName]] connect $clone_net
    foreach pin $part {
      $pin disconnect
      $pin connect $clone_net
    }
    lappend clone_nets $clone_net
    incr part_index
  }

  # Drive the enables of a gate and its clones from one buffer at the centre of its flops, so that the
  # enable's own driver sees one load in place of a dozen gates across the file
  set enable [$driver findITerm ENA]
  if {$enable eq "NULL"} {
    continue
  }
  set enable_pins {}
  foreach copy $copies {
    lappend enable_pins [$copy findITerm ENA]
  }
  set name [$driver getName]_enable
  set buffer [odb::dbInst_create $block $enable_master ${name}_buffer]
  set sum_x 0
  set sum_y 0
  foreach pin $enable_pins {
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $enable_pins]}] [expr {$sum_y / [llength $enable_pins]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$enable getNet]
  set enable_net [odb::dbNet_create $block $name]
  foreach pin $enable_pins {
    $pin disconnect
    $pin connect $enable_net
  }
  [$buffer findITerm Y] connect $enable_net
}
set branch_nets $clone_nets
puts "cts: [llength $branch_nets] gates and pads after cloning the $spread_count with more than\
  $clone_size flops or [expr {$clone_span / $dbu}] um"

# Estimate the load on a gate or pad from its flops' clock pins (0.47 fF each) and a wire of the
# net's half perimeter times the square root of its loads
proc branch_load {net} {
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  set loads 0
  foreach pin [$net getITerms] {
    lassign [[$pin getInst] getLocation] x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
    if {[$pin isInputSignal]} {
      incr loads
    }
  }
  set wire [expr {($x_max - $x_min + $y_max - $y_min) / double($::dbu) * sqrt($loads)}]
  return [expr {$loads * 0.47 + 0.17 * $wire}]
}

# Sizes of gates and pads, by units of drive. Each unit drives about 2.5 fF in the time that a
# lightly loaded gate takes, and the smallest sizes slow the lightest gates down to the others.
set unit_load [env_or LOAD_PER_DRIVE 2.5]
set sizes(ICG) [list 1 ICGx1_ASAP7_75t_$clock_vt 2 ICGx2_ASAP7_75t_$clock_vt 3 ICGx3_ASAP7_75t_$clock_vt \
  4 ICGx4_ASAP7_75t_$clock_vt 5 ICGx5_ASAP7_75t_$clock_vt]
set sizes(BUF) [list 2 BUFx2_ASAP7_75t_$clock_vt 3 BUFx3_ASAP7_75t_$clock_vt 4 BUFx4_ASAP7_75t_$clock_vt \
  6 BUFx6f_ASAP7_75t_$clock_vt 8 BUFx8_ASAP7_75t_$clock_vt 12 BUFx12f_ASAP7_75t_$clock_vt \
  16 BUFx16f_ASAP7_75t_$clock_vt]

# Size each gate and pad for its load, because a gate whose flops spread over a region took twice
# as long as a compact one
set resized 0
foreach net $branch_nets {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  set load [branch_load $net]
  set kind [expr {[string match ICG* [[$driver getMaster] getName]] ? "ICG" : "BUF"}]
  set chosen ""
  foreach {drive cell} $sizes($kind) {
    if {$chosen eq "" || $load > $unit_load * $previous} {
      set chosen $cell
    }
    set previous $drive
  }
  if {$chosen ne [[$driver getMaster] getName]} {
    $driver swapMaster [$db findMaster $chosen]
    incr resized
  }
}
puts "cts: $resized gates and pads resized for their load"

# Build the tree up from the gates and pads: each level drives the inputs below it in groups split by
# place, from a buffer at the group's centre, until four or fewer are left for the trunk. The lowest
# level takes up to eight gates within 30 um, and above it the groups are made large enough to leave
# at most sixteen buffers, so that the copies add no level.
set tree_master [$db findMaster [env_or TREE_CELL BUFx12f_ASAP7_75t_$clock_vt]]
set group_size [env_or TREE_GROUP 8]
set group_span [expr {[env_or TREE_SPAN 30] * $dbu}]
set level 0
while {1} {
  set inputs {}
  foreach pin [$clock_net getITerms] {
    if {[$pin isInputSignal]} {
      lappend inputs $pin
    }
  }
  if {[llength $inputs] <= 4} {
    break
  }
  set index 0
  if {$level == 0} {
    set groups [split_by_place $inputs $group_size $group_span]
  } else {
    set groups [split_by_place $inputs [expr {max(4, ([llength $inputs] + 15) / 16)}]]
  }
  foreach group $groups {
    drive_from_buffer $group $tree_master clk_core_tree_${level}_$index
    incr index
  }
  puts "cts: tree level $level drives [llength $inputs] inputs from $index buffers"
  incr level
}

# End the trunk at the centre of the top level
set clock_net [$block findNet clk_core]
set sinks [$clock_net getITerms]
set x_min 1e12
set x_max -1e12
set y_min 1e12
set y_max -1e12
foreach pin $sinks {
  lassign [[$pin getInst] getLocation] x y
  set x_min [expr {min($x_min, $x)}]
  set x_max [expr {max($x_max, $x)}]
  set y_min [expr {min($y_min, $y)}]
  set y_max [expr {max($y_max, $y)}]
}
set centre_x [expr {round(($x_min + $x_max) / 2.0)}]
set centre_y [expr {round(($y_min + $y_max) / 2.0)}]

# Start the trunk just inside the core from the clock pin
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set core [$block getCoreArea]
set start_x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 5 * $dbu)}]
set start_y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 5 * $dbu)}]
puts [format "cts: trunk from (%.1f, %.1f) to the centre of the top level (%.1f, %.1f) um, %d x %s" \
  [expr {double($start_x) / $dbu}] [expr {double($start_y) / $dbu}] \
  [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] $trunk_count $trunk_cell]

# Build the trunk: port, then a chain of large buffers spaced evenly to the centre
set master [$db findMaster $trunk_cell]
if {$master eq "NULL"} {
  error "cts: no master $trunk_cell"
}
foreach pin $sinks {
  $pin disconnect
}
set trunk_nets [list $clock_net]
set trunk_buffers {}
set driver_net $clock_net
for {set index 0} {$index < $trunk_count} {incr index} {
  set fraction [expr {$trunk_count == 1 ? 1.0 : double($index) / ($trunk_count - 1)}]
  set x [expr {round($start_x + $fraction * ($centre_x - $start_x))}]
  set y [expr {round($start_y + $fraction * ($centre_y - $start_y))}]
  set buffer [odb::dbInst_create $block $master clk_core_trunk_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend trunk_buffers $buffer
  [$buffer findITerm A] connect $driver_net
  set driver_net [odb::dbNet_create $block clk_core_trunk_$index]
  $driver_net setSigType CLOCK
  [$buffer findITerm Y] connect $driver_net
  lappend trunk_nets $driver_net
}
foreach pin $sinks {
  $pin connect $driver_net
}
puts "cts: [llength $sinks] sinks moved to [$driver_net getName]"

# Give the trunk double width and spacing on M6 and M7 only. The router keeps the tree's nets on those
# layers, and wide jogs on M4 and M5 beside the buffers' pins broke the Rect_Only rule.
create_ndr -name clock_trunk -width {M6 0.064 M7 0.064} -spacing {M6 0.064 M7 0.064}
foreach net [lrange $trunk_nets 1 end-1] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement
foreach buffer $trunk_buffers {
  $buffer setPlacementStatus FIRM
}

# Build the clk_cfg tree without the tree builder's long-wire repair. That repair runs over every clock
# net, and put a BUFx16f into the net from clk_core's trunk to its top level, one more stage (28 ps)
# ahead of every clk_core sink.
clock_tree_synthesis -clk_nets clk_cfg -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable -apply_ndr none -no_insertion_delay

# Join the macros' clock pins to the register tree once it is built, in groups of up to four behind a
# pad and each macro behind a buffer beside its pin, so that the macros are clocked with the flops that
# feed them. A tag group's pad hangs on the nearest net of the lowest level. The data groups' pads
# share one root on the nearest net of the top level, so that every data macro sees the same tree: a
# data macro's read port feeds another's write port, and a clock difference there would need hold
# buffers on that path.
proc nearest_net {prefix x y} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $prefix* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [[$inst findITerm Y] getNet]
      set best_distance $distance
    }
  }
  return $best
}
proc pin_centre {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set box [$pin getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}
proc place_clock_buffer {master name x y parent} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

set data_pins {}
set tag_pins {}
foreach pin $macro_clock_pins {
  if {[[[$pin getInst] getMaster] getName] eq "fakeram7_128x64"} {
    lappend data_pins $pin
  } else {
    lappend tag_pins $pin
  }
}
set macro_pad_master [$db findMaster [env_or MACRO_PAD_CELL BUFx8_ASAP7_75t_$clock_vt]]
set macro_leaf_master [$db findMaster [env_or MACRO_LEAF_CELL BUFx12f_ASAP7_75t_$clock_vt]]

# Hang the tag groups' pads on the lowest level
set tag_nets {}
set macro_index 0
set pad_index 0
foreach group [split_by_place $tag_pins 4] {
  lassign [pin_centre $group] pad_x pad_y
  set pad_net [place_clock_buffer $macro_pad_master clk_core_macro_tag_pad_$pad_index $pad_x $pad_y \
    [nearest_net clk_core_tree_0_ $pad_x $pad_y]]
  foreach pin $group {
    lassign [pin_centre [list $pin]] x y
    $pin connect [place_clock_buffer $macro_leaf_master clk_core_macro_$macro_index $x $y $pad_net]
    incr macro_index
  }
  lappend tag_nets $pad_net
  incr pad_index
}
puts "cts: [llength $tag_pins] tag macros behind $pad_index pads on the lowest level"

# Hang the data macros' pads on one root at the top level
set data_groups [split_by_place $data_pins 4]
set sum_x 0
set sum_y 0
foreach group $data_groups {
  lassign [pin_centre $group] x y
  incr sum_x $x
  incr sum_y $y
}
set root_x [expr {$sum_x / [llength $data_groups]}]
set root_y [expr {$sum_y / [llength $data_groups]}]
set data_root_net [place_clock_buffer $tree_master clk_core_macro_root $root_x $root_y \
  [nearest_net clk_core_tree_[expr {$level - 1}]_ $root_x $root_y]]
set index 0
foreach group $data_groups {
  lassign [pin_centre $group] pad_x pad_y
  set pad_net [place_clock_buffer $macro_pad_master clk_core_macro_pad_$index $pad_x $pad_y $data_root_net]
  foreach pin $group {
    lassign [pin_centre [list $pin]] x y
    $pin connect [place_clock_buffer $macro_leaf_master clk_core_macro_$macro_index $x $y $pad_net]
    incr macro_index
  }
  puts "cts: [llength $group] data macros behind clk_core_macro_pad_$index"
  incr index
}
detailed_placement

# Mark every net of both trees as a clock, so that the estimate and the global router treat the
# gates' own output nets like the nets the stage created
proc clock_tree_cells {} {
  set cells {}
  set queue {}
  foreach port {clk_core clk_cfg} {
    lappend queue [[[ord::get_db_block] findBTerm $port] getNet]
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    $net setSigType CLOCK
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {![$pin isInputSignal] || ![regexp {^(BUF|ICG|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $cells
}
clock_tree_cells

# Time the tree at the slow corner, with the constraints' late derate
set ::clock_tree_built 1
estimate_parasitics -placement
sta::worst_slack_cmd max
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin] vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "cts: no clock arrival at $pin"
  }
  return [expr {1e12 * [$path arrival]}]
}

# Earliest and latest sink arrival below a net, through the tree's buffers and gates, and the
# latest over all
proc sink_window {net} {
  set first 1e9
  set last 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|ICG)} $master]} {
      lassign [sink_window [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]] \
        below_first below_last
      set first [expr {min($first, $below_first)}]
      set last [expr {max($last, $below_last)}]
    } else {
      set arrival [clock_arrival [$inst getName]/[[$pin getMTerm] getName]]
      set first [expr {min($first, $arrival)}]
      set last [expr {max($last, $arrival)}]
    }
  }
  set ::latest [expr {max($::latest, $last)}]
  return [list $first $last]
}

# Put one small buffer ahead of each driver whose sinks all arrive more than the goal, and half a
# step, before the target, unless its latest sink would then pass the target. A BUFx2 ahead of a large gate adds more than its step, so each round is
# timed again rather than adding several at once, and the target stays the latest sink of the
# first round, so that an overshoot is not chased.
set pad_delay_master [$db findMaster [env_or PAD_DELAY_CELL BUFx2_ASAP7_75t_$clock_vt]]
set skew_goal [env_or SKEW_GOAL 20]
set delay_step [env_or PAD_DELAY_STEP 18]
set padded 0
proc pad_early {nets target} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set ::latest 0
  set windows {}
  foreach net $nets {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend windows [list [$pin getInst] {*}[sink_window $net]]
      }
    }
  }
  if {$target eq ""} {
    set target $::latest
  }
  set added 0
  foreach entry $windows {
    lassign $entry driver first last
    if {$target - $::skew_goal - $first < $::delay_step / 2.0 || $last + $::delay_step > $target} {
      continue
    }
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    drive_from_buffer [list $input] $::pad_delay_master clk_core_delay_$::padded
    incr ::padded
    incr added
  }
  puts [format "cts: %d delay buffers ahead of drivers more than %d ps before %.1f ps (latest %.1f ps)" \
    $added $::skew_goal $target $::latest]
  return $target
}

# Pad gates, pads and the tag groups' pads. The data macros stay unpadded, because their nets run
# along both data columns and take about 30 ps more on routes than in the estimate: on rel9's global
# routes the wire into one of their pads took 38.0 ps against 7.1 ps, and padded to the flops in the
# estimate the data macros were the latest sinks (325.3 ps, flops up to 307.9 ps).
set target ""
for {set round 0} {$round < [env_or GATE_DELAY_LIMIT 3]} {incr round} {
  set target [pad_early [concat $branch_nets $tag_nets] $target]
}
detailed_placement

# Delay clk_cfg's root until its registers' mean arrival matches clk_core's, because the two clocks
# are related and cross-domain paths would otherwise see the whole clk_core tree as skew
estimate_parasitics -placement
proc mean_latency {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {1e12 * [dict get $means $corner]}]
}
set cfg_pin_box [[lindex [[$block findBTerm clk_cfg] getBPins] 0] getBBox]
set cfg_x [expr {min(max([$cfg_pin_box xMin], [$core xMin] + 2 * $dbu), [$core xMax] - 8 * $dbu)}]
set cfg_y [expr {min(max([$cfg_pin_box yMin], [$core yMin] + 2 * $dbu), [$core yMax] - 8 * $dbu)}]
set delay_cell [env_or CFG_DELAY_CELL BUFx4_ASAP7_75t_L]
set delay_count 0
proc add_cfg_delay {count} {
  for {set index 0} {$index < $count} {incr index} {
    set name clk_cfg_delay_$::delay_count
    insert_buffer -net clk_cfg -buffer_cell $::delay_cell -buffer_name $name -net_name $name -location [list \
      [expr {double($::cfg_x) / $::dbu}] [expr {double($::cfg_y) / $::dbu + 0.27 * ($::delay_count % 20)}]]
    incr ::delay_count
  }
  detailed_placement
  estimate_parasitics -placement
}

# Measure one step of the chain at each corner, then choose the length that leaves the same
# mismatch at both corners, because the chain and the tree scale differently between them
foreach corner {slow fast} {
  set gap($corner) [expr {[mean_latency clk_core $corner] - [mean_latency clk_cfg $corner]}]
}
set trial 4
add_cfg_delay $trial
foreach corner {slow fast} {
  set step($corner) [expr {($gap($corner) - [mean_latency clk_core $corner] + [mean_latency clk_cfg $corner]) / $trial}]
}
set wanted [expr {round(($gap(slow) + $gap(fast)) / ($step(slow) + $step(fast)))}]
puts [format "cts: clk_cfg trails clk_core by %.1f ps (slow) and %.1f ps (fast); a %s adds %.1f and %.1f ps; %d wanted" \
  $gap(slow) $gap(fast) $delay_cell $step(slow) $step(fast) $wanted]
if {$wanted > $trial} {
  add_cfg_delay [expr {$wanted - $trial}]
}
foreach corner {slow fast} {
  puts [format "cts: mean arrival at the %s corner: clk_core %.1f ps, clk_cfg %.1f ps" $corner \
    [mean_latency clk_core $corner] [mean_latency clk_cfg $corner]]
}

# Clock the AXI ready registers ahead of the mean. Each is launched at a clk_core edge and must reach
# its pin within one clk_core cycle less the AXI output budget (81 ps at SS), and on rel13's routed
# wires one arrived 12 ps after the mean and missed by 2.4 ps. Hang each on the tree net above its
# own that brings its clock nearest to READY_EARLY before the mean, and never more than READY_EARLY_MAX
# before it, well inside the 5% of the period (58.8 ps) from the mean that sign-off allows a register
# on a port path.
set ready_early [env_or READY_EARLY 20]
set ready_early_max [env_or READY_EARLY_MAX 28]
set core_mean [mean_latency clk_core slow]
# A register's arrival midway between early and late, as the mean counts it
proc mid_arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  return [expr {1e12 * [dict get [::clock_arrival::at_vertex $vertex rise] clk_core slow]}]
}
foreach ready {awready wready arready} {
  set inst [$block findInst "rst_$ready\$_DFF_P_"]
  if {$inst eq "NULL"} {
    error "cts: no register rst_$ready\$_DFF_P_"
  }
  set clock_pin [$inst findITerm CLK]
  set home [$clock_pin getNet]
  set pin_name "[$inst getName]/CLK"
  set arrival [mid_arrival $pin_name]
  set chosen $home
  set chosen_arrival $arrival
  set net $home
  while {$chosen_arrival > $core_mean - $ready_early} {
    # Step up to the net that feeds this net's driver, while that driver is a buffer of the tree
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set trial [mid_arrival $pin_name]
    if {$trial < $core_mean - $ready_early_max} {
      break
    }
    set chosen $net
    set chosen_arrival $trial
  }
  $clock_pin disconnect
  $clock_pin connect $chosen
  puts [format "cts: rst_%s clocked from %s at %.1f ps, %.1f ps before the mean of %.1f ps (from %s at %.1f ps)" \
    $ready [$chosen getName] $chosen_arrival [expr {$core_mean - $chosen_arrival}] $core_mean [$home getName] $arrival]
}
estimate_parasitics -placement

# Read the constraints again with the tree built, so that port budgets follow the registers' mean arrival.
# The scan enable is left free and out of timing in the flow, so that shift paths get hold repair; sign-off
# times each mode with scan_en held by case analysis.
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
write_db [file join $flow_dir 4_1_tree.odb]
set report [file join $flow_dir 4_1_tree.rpt]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_clock_skew -setup -scenes slow >> $report
report_clock_skew -hold -scenes fast >> $report
report_slack_summary tree
if {[env_or CTS_STOP_AFTER_TREE 0]} {
  exit
}

# Keep repair off the trees' cells, because a moved or resized gate or buffer spreads the arrivals
# that the padding has balanced. The gates stay free to size, since a dont_touch gate also bars
# buffering its enable.
set tree_cells [clock_tree_cells]
foreach inst $tree_cells {
  $inst setPlacementStatus FIRM
  if {![string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "cts: [llength $tree_cells] clock tree cells fixed for repair"

# Repair setup and hold at both corners, hold with a margin
repair_design -verbose
estimate_parasitics -placement
repair_timing -setup -setup_margin [env_or SETUP_MARGIN 20] -repair_tns [env_or REPAIR_TNS 30] -max_utilization 70 \
  -max_passes [env_or REPAIR_MAX_PASSES 200]

# Let hold repair use the kit's LVT delay cells, which the don't-use list bars with every other *xp*
# cell, because each of them replaces several buffers
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -max_utilization 70

# Repair hold a second time, because one pass left the retire skid registers' inputs short. Then
# recover what hold repair took from setup, without removing buffers, which could be hold buffers.
repair_timing -hold -hold_margin $hold_margin -max_utilization 70

# Put a delay cell straight ahead of each input still short of hold, up to three deep, because hold
# repair delays a driver's whole net and stops where another load of it is short of setup. A retire
# port feeds both the skid registers and the input register.
set mended 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement

  # Read the short endpoints from a report, because path objects kept across timing updates crashed
  # the session
  set report [file join $flow_dir 4_2_hold_short.rpt]
  report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -format end > $report
  set handle [open $report]
  set short_pins {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+/\S+)\s+(?:\(\S+\)\s+)?-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+} $line -> name]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {[llength $pin] == 1 && [get_property $pin slack_max] > 100} {
        lappend short_pins $pin
      }
    }
  }
  close $handle
  foreach pin $short_pins {
    insert_buffer -load_pins $pin -buffer_cell HB2xp67_ASAP7_75t_L -buffer_name hold_mend_$mended -net_name hold_mend_$mended
    incr mended
  }
}
puts "cts: $mended delay cells put straight ahead of inputs short of hold"
detailed_placement
set_dont_use $delay_cells
repair_timing -setup -setup_margin [env_or SETUP_MARGIN 20] -repair_tns [env_or REPAIR_TNS 30] -max_utilization 70 \
  -max_passes [env_or REPAIR_MAX_PASSES 200] -skip_buffer_removal
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  puts "cts: check_placement failed: $message"
}
estimate_parasitics -placement

write_db [file join $flow_dir 4_cts.odb]
puts "cts: wrote [file join $flow_dir 4_cts.odb]"

# Reports: worst paths at each corner, and an input path that shows the port's reference
set report [file join $flow_dir 4_cts.rpt]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min_max -from [get_ports rt_valid] -format full_clock_expanded -digits 1 >> $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_slack_summary repaired
report_design_area
