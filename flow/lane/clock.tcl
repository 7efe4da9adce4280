# The tile's tree is built here rather than by clock_tree_synthesis, which
# took its 37 clock gates as macros, stacked three buffer levels above and
# below each gate and reached 274 ps at SS (302 ps at the flag copies). Here
# every flop is five stages from the pin (root, branch, gate, middle, leaf),
# and the free flag copies get a buffer in the gate's place. The middle level
# keeps a gate's load to four buffers at most, where the 288 input flops
# alone would need sixteen leaves.
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set gate_cell ICGx4_ASAP7_75t_L
set leaf_size 20
set middle_size 4
set branch_size 10

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  return $found
}

# halves across the wider spread until each part has at most size loads
proc clusters {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {list $iterm {*}[centre $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] [clusters [lrange $sorted $half end] $size]]
}

# a buffer at the loads' centroid, fed from net, that takes the loads over
proc drive {net iterms name {master ""}} {
  global block buffer
  if {$master eq ""} {
    set master $buffer
  }
  # a net named as its driver reads back from SPEF as that instance's pins
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_output]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [centre $iterm] load_x load_y
    incr x $load_x
    incr y $load_y
    $iterm disconnect
    $iterm connect $output
  }
  set count [llength $iterms]
  set x [expr {$x / $count - [$master getWidth] / 2}]
  set y [expr {$y / $count - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  return $inst
}

proc level {net prefix size} {
  set index 0
  foreach cluster [clusters [loads $net] $size] {
    drive $net $cluster ${prefix}_$index
    incr index
  }
}

proc leaves {net prefix} {
  global leaf_size middle_size
  level $net ${prefix}_leaf $leaf_size
  level $net ${prefix}_middle $middle_size
}

set clock_net [$block findNet clk]
$clock_net setSigType CLOCK

# gates, sized alike so that each adds the same delay
set gates {}
set flops {}
foreach iterm [loads $clock_net] {
  if {[[[$iterm getInst] getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    lappend gates [$iterm getInst]
  } else {
    lappend flops $iterm
  }
}
set members {}
set index 0
foreach gate $gates {
  replace_cell [$gate getName] $gate_cell
  set gated [[$gate findITerm GCLK] getNet]
  $gated setSigType CLOCK
  dict set members [$gate findITerm CLK] [lmap iterm [loads $gated] {$iterm getInst}]
  leaves $gated clock_gate_$index
  incr index
}

# free flops behind a buffer in a gate's place
set free [drive $clock_net $flops clock_free]
dict set members [$free findITerm A] [lmap iterm $flops {$iterm getInst}]
leaves [[$free findITerm Y] getNet] clock_free

# branches by quadrant, and the root at their centroid
level $clock_net clock_branch $branch_size
drive $clock_net [loads $clock_net] clock_root
set_propagated_clock [all_clocks]

# Gates with few or close flops come out early. Delay buffers ahead of each
# such gate bring the mean of its flops to within a step of the latest
# gate's mean at SS.
set delay_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_step 20e-12
set delays 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set latencies [dict get [::clock_arrival::latencies] clk]
  set means {}
  dict for {gate_pin flops} $members {
    set times [lmap flop $flops {dict get $latencies [get_pins [$flop getName]/CLK] slow}]
    dict set means $gate_pin [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  dict for {gate_pin mean} $means {
    set count [expr {int(($target - $mean) / $delay_step)}]
    for {set step 0} {$step < $count} {incr step} {
      drive [$gate_pin getNet] [list $gate_pin] clock_delay_$delays $delay_cell
      incr delays
      incr added
    }
  }
  if {$added == 0} {
    break
  }
}
utl::info FLW 130 [format "clock tree of %d gates and %d free flops, %d delay buffers" [llength $gates] [llength $flops] $delays]
