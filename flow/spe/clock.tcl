# The top's core clock tree is built here rather than by clock_tree_synthesis,
# which put the SRAMs and tiles on a macro tree of their own, drove each gate's
# flops from an ICGx1 and delayed the ungated registers by twelve buffers to
# meet the gated ones (433 to 775 ps at SS before repair). Here each clock
# gate, the free registers and the SRAMs head a group with the same number of
# stages, under an upper tree of at most six loads a buffer, a root and an
# entry buffer beside the pin. The tiles' clock pins are driven from the entry
# by a trunk and a buffer each, so that the tiles' flops, some 184 ps inside,
# meet the top's. The register clock is small and is left to
# clock_tree_synthesis.
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set gate_cell ICGx4_ASAP7_75t_L
set leaf_size 20
set upper_size 6

# A leaf spread over the sequencer's far-apart flops came out 100 ps late at FF,
# so a leaf is also split while its loads span more than this.
set leaf_span [expr {25 * [$block getDbUnitsPerMicron]}]

# The lane's insertion from its clock pin at SS. Alone, behind its constraints'
# BUFx4, the final lane reads 168.9 to 199.1 ps, mean 180.2; in the flat timing
# of the closed top (spe_closure), behind a BUFx12 beside the pin, its flops
# came 149 to 187 ps after the pin, about 19 ps earlier, so the mean used here
# is 161 ps. With 184 ps the top's flops were delayed to meet tiles that came
# earlier than the balance assumed.
set lane_insertion 161e-12
set delay_step 20e-12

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
# within the given span
proc clusters {iterms size {span ""}} {
  set points [lmap iterm $iterms {list $iterm {*}[centre $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $size && ($span eq "" || [llength $iterms] == 1 || max($width, $height) <= $span)} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [clusters [lrange $sorted $half end] $size $span]]
}

# a buffer fed from net that takes the loads over, at their centroid unless a
# place is given; a net named as its driver reads back from SPEF as its pins
proc drive {net iterms name {master ""} {place ""}} {
  global block buffer
  if {$master eq ""} {
    set master $buffer
  }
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
  if {$place ne ""} {
    lassign $place x y
  } else {
    set count [llength $iterms]
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
  }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  return $inst
}

proc level {net prefix size {span ""}} {
  set index 0
  foreach cluster [clusters [loads $net] $size $span] {
    drive $net $cluster ${prefix}_$index
    incr index
  }
}

# leaves of at most leaf_size pins, then levels of at most upper_size buffers
# until the net's own driver has that many loads or fewer
proc subtree {net prefix} {
  global leaf_size upper_size leaf_span
  level $net ${prefix}_leaf $leaf_size $leaf_span
  set depth 0
  while {[llength [loads $net]] > $upper_size} {
    level $net ${prefix}_middle$depth $upper_size
    incr depth
  }
  return [expr {$depth + 1}]
}

# Delay buffers set at SS come out short at FF beside wire, and left 90 ps
# between groups there, so a shallow subtree first gets plain buffer stages
# until every group has the same number of stages below its gate.
proc pad {net prefix depth target} {
  for {set stage $depth} {$stage < $target} {incr stage} {
    drive $net [loads $net] ${prefix}_pad$stage
  }
}

set clock_net [$block findNet clk]
$clock_net setSigType CLOCK

# sinks of the core clock: gates, tiles, and flops and SRAMs
set gates {}
set tiles {}
set registers {}
set srams {}
foreach iterm [loads $clock_net] {
  set master [[[$iterm getInst] getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates [$iterm getInst]
  } elseif {$master eq "lane"} {
    lappend tiles $iterm
  } elseif {[string match fakeram* $master]} {
    lappend srams $iterm
  } else {
    lappend registers $iterm
  }
}

# A gate's flops can spread along the whole feeder strip. Such a gate drove a
# subtree that crossed the die twice, and its flops came 80 ps late once
# routed. Each gate's flops are therefore split into regions of at most
# region_span, narrower than a plane SRAM, so that no region's centre falls on
# one, and each region gets its own copy of the gate at its centroid,
# sized up, with a subtree below it. The free registers get a plain buffer in a
# gate's place for each region. members holds each group's flop and SRAM clock
# pins.
set region_span [expr {20 * [$block getDbUnitsPerMicron]}]

proc move_to_centroid {inst iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [centre $iterm] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$x / [llength $iterms] - [$master getWidth] / 2}] \
    [expr {$y / [llength $iterms] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set groups {}
set index 0
set copies 0
foreach gate $gates {
  replace_cell [$gate getName] $gate_cell
  set gated [[$gate findITerm GCLK] getNet]
  $gated setSigType CLOCK
  set region_index 0
  foreach region [clusters [loads $gated] [llength [loads $gated]] $region_span] {
    if {$region_index == 0} {
      set copy $gate
      set net $gated
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$region_index]
      $copy setSourceType TIMING
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block clock_gate_${index}_${region_index}_gated]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $region {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    lappend groups [list $copy $net $region clock_gate_${index}_$region_index]
    incr region_index
  }
  incr index
}
set depths {}
foreach group $groups {
  lassign $group copy net region prefix
  move_to_centroid $copy $region
  dict set members [$copy findITerm CLK] $region
  dict set depths $net [list $prefix [subtree $net $prefix]]
}

# free registers in leaves of eight, each leaf balanced as a group of its own
set free_nets {}
set leaf_size 8
set region_index 0
foreach region [clusters $registers [llength $registers] $region_span] {
  set net [odb::dbNet_create $block clock_free_$region_index]
  $net setSigType CLOCK
  foreach iterm $region {
    $iterm disconnect
    $iterm connect $net
  }
  dict set depths $net [list clock_free_$region_index [subtree $net clock_free_$region_index]]
  lappend free_nets $net
  incr region_index
}
set leaf_size 20
foreach inst [$block getInsts] {
  if {[string match clock_free_*_leaf_* [$inst getName]]} {
    dict set members [$inst findITerm A] [loads [[$inst findITerm Y] getNet]]
  }
}

# An SRAM's clock pin sits on the macro's edge, away from the flops, and in a
# leaf with them it came 170 ps late. Each SRAM is a group of its own, with a
# leaf at its pin and a buffer in a gate's place. Hung together under middle
# buffers, the SRAMs' leaves sat on wires of up to 100 um, came latest by some
# 10 ps at SS and 18 ps at FF, and every other group took a chain of four or
# five delay buffers to meet them.
set sram_groups {}
foreach iterm $srams {
  set name clock_sram_[string map {. _} [[$iterm getInst] getName]]
  set net [odb::dbNet_create $block ${name}_group]
  $net setSigType CLOCK
  $iterm disconnect
  lassign [$iterm getAvgXY] found x y
  drive $net [list $iterm] $name "" [list $x $y]
  dict set depths $net [list $name 1]
  lappend sram_groups [list $net $iterm]
}

# every group as deep as the deepest, then the free registers and the SRAMs
# behind a buffer each in a gate's place
set deepest [tcl::mathfunc::max {*}[lmap entry [dict values $depths] {lindex $entry 1}]]
dict for {net entry} $depths {
  lassign $entry prefix depth
  pad $net $prefix $depth $deepest
}
foreach net $free_nets {
  drive $clock_net [loads $net] [$net getName]
  odb::dbNet_destroy $net
}
foreach group $sram_groups {
  lassign $group net iterm
  set head [drive $clock_net [loads $net] [$net getName]]
  dict set members [$head findITerm A] [list $iterm]
  odb::dbNet_destroy $net
}

# upper tree over the gates and middle buffers, level by level, tiles aside
foreach iterm $tiles {
  $iterm disconnect
}
set depth 0
while {[llength [loads $clock_net]] > $upper_size} {
  level $clock_net clock_upper_$depth $upper_size
  incr depth
}

# entry beside the pin, then the root at the centroid of its loads
set port [lindex [$clock_net getBTerms] 0]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_place [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$port_box yMax] + 2000}]]
set root [drive $clock_net [loads $clock_net] clock_root]
set entry [drive $clock_net [loads $clock_net] clock_entry "" $port_place]
set entry_net [[$entry findITerm Y] getNet]

# Clock nets are cut into runs of at most repeat_distance. Runs of 80 um still
# reached 60 to 100 ps of slew at SS on the global route's wires.
set repeat_distance [expr {65 * [$block getDbUnitsPerMicron]}]

# Tiles: a buffer at each pin, a buffer for each column on the line of its
# pins, and a trunk in the middle row channel, midway between the two column
# buffers, so that both legs run in that channel and have the same length. A
# trunk at the pins' centroid stood inside a tile, and its legs to the west
# column came 60 ps late once routed. A trunk beside the east column
# (spe_closure) gave the west leg 80 um and a repeater against 2 um east, and
# on the extracted wires the west tiles' pins came 25 to 72 ps after the east
# tiles' (378 to 411 against 338 to 353 ps at SS), which the delay buffers set
# on the placement estimate did not make up.
set pin_xs {}
set pin_ys {}
foreach iterm $tiles {
  lassign [$iterm getAvgXY] found x y
  lappend pin_xs $x
  lappend pin_ys $y
}
set west_x [tcl::mathfunc::min {*}$pin_xs]
set east_x [tcl::mathfunc::max {*}$pin_xs]
set middle_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
foreach iterm $tiles {
  $iterm connect $entry_net
}
set tile_trunk [drive $entry_net $tiles clock_tile_trunk "" [list [expr {($west_x + $east_x) / 2 - 3000}] $middle_y]]
set trunk_net [[$tile_trunk findITerm Y] getNet]

# The trunk's feed runs from the entry north beside the west column, where the
# column buffer stands, and east along the middle row channel, in equal runs of
# at most 0.85 of the repeat distance. Left to the general repeaters, its
# repeaters fell on the tiles and were moved to their edges in short hops, six
# buffers ahead of the trunk.
lassign [centre [$tile_trunk findITerm A]] trunk_x trunk_y
lassign [centre [$entry findITerm A]] entry_x entry_y
set corner_x [expr {$west_x - 3000}]
set legs [list [list $entry_x $entry_y] [list $corner_x $entry_y] [list $corner_x $trunk_y] [list $trunk_x $trunk_y]]
set length 0
for {set leg 1} {$leg < [llength $legs]} {incr leg} {
  lassign [lindex $legs [expr {$leg - 1}]] x0 y0
  lassign [lindex $legs $leg] x1 y1
  incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}
set runs [expr {int(ceil($length / (0.85 * $repeat_distance)))}]
set feeds {}
for {set run 1} {$run < $runs} {incr run} {
  set left [expr {$length * $run / $runs}]
  for {set leg 1} {$leg < [llength $legs]} {incr leg} {
    lassign [lindex $legs [expr {$leg - 1}]] x0 y0
    lassign [lindex $legs $leg] x1 y1
    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$left <= $span} {
      set fraction [expr {$span > 0 ? double($left) / $span : 0}]
      lappend feeds [list [expr {int($x0 + ($x1 - $x0) * $fraction)}] [expr {int($y0 + ($y1 - $y0) * $fraction)}]]
      break
    }
    set left [expr {$left - $span}]
  }
}
set load [$tile_trunk findITerm A]
set index [llength $feeds]
foreach place [lreverse $feeds] {
  incr index -1
  set feed [drive $entry_net [list $load] clock_tile_feed_$index "" $place]
  set load [$feed findITerm A]
}
utl::info FLW 157 [format "tile trunk fed over %.1f um by %d buffers" [expr {double($length) / [$block getDbUnitsPerMicron]}] [llength $feeds]]
foreach column {west east} {
  set column_x [set ${column}_x]
  set column_tiles [lmap iterm $tiles {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $column_x) > 1000} continue
    set iterm
  }]
  set column_buffer [drive $trunk_net $column_tiles clock_tile_$column "" [list [expr {$column_x - 3000}] $middle_y]]
  set column_net [[$column_buffer findITerm Y] getNet]
  foreach iterm $column_tiles {
    lassign [$iterm getAvgXY] found x y
    drive $column_net [list $iterm] clock_tile_[[$iterm getInst] getName] "" [list [expr {$x - 1500}] $y]
  }

  # A column buffer that drove all four tile buffers left 149 ps of slew at the
  # far ones at SS, so each pair of rows gets a buffer toward it, within the
  # repeaters' distance of the column buffer.
  foreach half {south north} {
    set pair {}
    foreach iterm [loads $column_net] {
      lassign [$iterm getAvgXY] found x y
      if {($half eq "south") == ($y < $middle_y)} {
        lappend pair $iterm
      }
    }
    set offset [expr {[tcl::mathop::+ {*}[lmap iterm $pair {lindex [$iterm getAvgXY] 2}]] / 2 - $middle_y}]
    set offset [expr {$offset < 0 ? max($offset, -0.95 * $repeat_distance) : min($offset, 0.95 * $repeat_distance)}]
    drive $column_net $pair clock_tile_${column}_$half "" [list [expr {$column_x - 3000}] [expr {int($middle_y + $offset)}]]
  }
}

# Long upper nets. The extracted clock slew at SS passed 60 ps on nets longer
# than about 100 um (the entry to the root and the tile trunk, upper levels
# across the die, the SRAM group's middle buffers to the SRAMs' leaves). Each
# load farther than repeat_distance from its driver gets a repeater on the
# way, one for each cluster of such loads, until no load is that far. A
# repeater that would stand over a tile goes to the tile's nearest edge, since
# the legalizer reaches about 27 um.

proc outside_tiles {x y} {
  global block
  set margin [expr {[$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lane"} {
      continue
    }
    set box [$inst getBBox]
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set moves [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

proc repeat_long_net {net} {
  global repeat_distance repeats
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return
    }
    lassign [centre $driver] driver_x driver_y
    set far {}
    foreach iterm [loads $net] {
      lassign [centre $iterm] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $repeat_distance} {
        lappend far $iterm
      }
    }
    if {![llength $far]} {
      return
    }
    foreach cluster [clusters $far [llength $far] [expr {$repeat_distance / 2}]] {
      set x 0
      set y 0
      foreach iterm $cluster {
        lassign [centre $iterm] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      set x [expr {$x / [llength $cluster]}]
      set y [expr {$y / [llength $cluster]}]
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      set fraction [expr {0.85 * $repeat_distance / max($distance, 1)}]
      # A cluster whose centre lies within reach while one of its loads does not
      # gets its repeater at the centre; placed toward the driver, it stood on
      # the driver itself and the net was cut again without end.
      if {$fraction >= 1} {
        set fraction 0
      }
      set place [outside_tiles [expr {int($x + ($driver_x - $x) * $fraction)}] \
        [expr {int($y + ($driver_y - $y) * $fraction)}]]
      drive $net $cluster clock_repeat_$repeats "" $place
      incr repeats
    }
  }
}

set repeats 0
set nets [list $clock_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  repeat_long_net $net
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
}
utl::info FLW 155 "$repeats repeaters on clock nets longer than [expr {$repeat_distance / [$block getDbUnitsPerMicron]}] um"

# The tree builder gives a net behind a clock gate a tree only when it is
# listed, and the register clock's request gate drove its 41 flops with a
# 330 ps slew at SS without one.
set register_clock_nets [list reg_clk]
foreach iterm [loads [$block findNet reg_clk]] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set gated [[[$iterm getInst] findITerm GCLK] getNet]
    $gated setSigType CLOCK
    lappend register_clock_nets [$gated getName]
  }
}
clock_tree_synthesis -clk_nets $register_clock_nets -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# the gate copies share their enable, whose nets now reach across the zones
repair_design

# The delays below are judged on legal places. Delay buffers stacked on a
# centre over an SRAM were legalized to either side of it in turn, and each
# then drove a wire across it.
detailed_placement

# Groups with few or close flops come out early. Delay buffers bring each such
# group's mean to within a step of the latest group's at SS. Behind a gate that
# drives a single stage they go between the gate and that stage, so that they
# stop with the gate's registers. In release 1.0 they all stood ahead of the
# gates, and their 2,464 buffers drew 3.7 mW at the full clock rate while most
# gates were off.
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
proc arrivals {} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    dict set found [sta::sta_to_db_pin $pin] [dict get $corners slow]
  }
  return $found
}
set delays 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set latencies [arrivals]
  set means {}
  dict for {pin names} $members {
    dict set means $pin [mean [lmap iterm $names {dict get $latencies $iterm}]]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  dict for {pin time} $means {
    set count [expr {int(($target - $time) / $delay_step)}]
    set inst [$pin getInst]
    set behind ""
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {[llength [loads $gated]] == 1} {
        set behind $gated
      }
    }
    for {set step 0} {$step < $count} {incr step} {
      if {$behind ne ""} {
        drive $behind [loads $behind] clock_delay_$delays $delay_cell [centre [$inst findITerm GCLK]]
      } else {
        drive [$pin getNet] [list $pin] clock_delay_$delays $delay_cell
      }
      incr delays
      incr added
    }
  }
  utl::info FLW 151 [format "round %d: groups from %.1f to %.1f ps at SS, %d delay buffers added" \
    $round [expr {1e12 * [tcl::mathfunc::min {*}[dict values $means]]}] [expr {1e12 * $target}] $added]
  if {$added == 0} {
    break
  }
  detailed_placement
}

# each tile's pin to within a step of the latest tile's
estimate_parasitics -placement
set latencies [arrivals]
set latest [tcl::mathfunc::max {*}[lmap iterm $tiles {dict get $latencies $iterm}]]
foreach iterm $tiles {
  set count [expr {int(($latest - [dict get $latencies $iterm]) / $delay_step)}]
  set tile_buffer [[[$iterm getNet] getFirstOutput] getInst]
  set pin [$tile_buffer findITerm A]
  for {set step 0} {$step < $count} {incr step} {
    drive [$pin getNet] [list $pin] clock_delay_$delays $delay_cell
    incr delays
  }
}
detailed_placement

# The tiles' flops against the top's: delay buffers ahead of the tile trunk
# when they come early, or ahead of the root when they come late.
set tile_pins $tiles
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set latencies [arrivals]
  set top_times {}
  set tile_times {}
  dict for {iterm time} $latencies {
    if {$iterm in $tile_pins} {
      lappend tile_times [expr {$time + $lane_insertion}]
    } else {
      lappend top_times $time
    }
  }
  set top_mean [mean $top_times]
  set tile_mean [mean $tile_times]
  utl::info FLW 152 [format "round %d: top flops and SRAMs %.1f ps (%.1f to %.1f), tile flops %.1f ps at SS" \
    $round [expr {1e12 * $top_mean}] [expr {1e12 * [tcl::mathfunc::min {*}$top_times]}] \
    [expr {1e12 * [tcl::mathfunc::max {*}$top_times]}] [expr {1e12 * $tile_mean}]]
  # to the nearest step: top flops left 12 ps ahead of the tiles' took some
  # 2,000 more hold buffers, most on the tiles' inputs
  set steps [expr {int(round(abs($top_mean - $tile_mean) / $delay_step))}]
  if {$steps == 0} {
    break
  }
  set pin [expr {$top_mean > $tile_mean ? [$tile_trunk findITerm A] : [$root findITerm A]}]
  for {set step 0} {$step < $steps} {incr step} {
    drive [$pin getNet] [list $pin] clock_delay_$delays $delay_cell
    incr delays
  }
  detailed_placement
}
utl::info FLW 153 [format "clock tree of %d gates with %d copies, %d free registers, %d tiles, %d upper levels, %d delay buffers" \
  [llength $gates] $copies [llength $registers] [llength $tiles] $depth $delays]

# The long nets of the tree take twice the layers' spacing. In spe_closure the
# west tile column's net ran on M7 beside signal wires and read 29.8 fF, of
# which 22.3 fF was coupling to them, against 11.0 fF with none for the same
# length on M5 at the east column, and its tiles' pins came late. The rule goes
# on the nets of the entry, the root, the repeaters, the tiles' branch and the
# upper levels; leaves and gate copies drive short nets and keep the default.
create_ndr -name clock_trunk -spacing *2 -width *1
set ruled 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_(entry|root|repeat_[0-9]+|tile_.*|upper_[0-9]+_[0-9]+)$} [$inst getName]]} {
    assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
    incr ruled
  }
}
utl::info FLW 156 "$ruled clock nets with twice the spacing"

# Restitch the core clock's chains by clock arrival. Stitched by location at
# global placement, the chains hopped between groups that the tree reaches up
# to 100 ps apart at FF, and hold repair stopped at 17,398 buffers. Each chain
# keeps its band of units from south to north, and its leaves now follow in
# falling FF arrival, in steps of arrival_step, so that a hop goes to a flop
# clocked no later than its source. Inside a step the leaves run west to east
# and back, and inside a leaf by location.
source flow/lib/scan.tcl
set arrival_step 4e-12

proc leaf_arrivals {} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    dict set found [sta::sta_to_db_pin $pin] [dict get $corners fast]
  }
  return $found
}

# the net that a tile's scan output drives, or that the port's input buffer
# drives, or the port's own net
proc chain_head {port} {
  if {[string match */* $port]} {
    return [[[[ord::get_db_block] findInst [file dirname $port]] findITerm [file tail $port]] getNet]
  }
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set inputs [loads $net]
  if {[llength $inputs] == 1 && [string match BUF* [[[[lindex $inputs 0] getInst] getMaster] getName]]} {
    return [[[[lindex $inputs 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# the pin that the chain's last flop drives: the port buffer's input of a
# scan output, or the port itself
proc chain_tail {tail} {
  set block [ord::get_db_block]
  if {[string match */* $tail]} {
    return [[$block findInst [file dirname $tail]] findITerm [file tail $tail]]
  }
  set term [$block findBTerm $tail]
  set driver [[$term getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm A]
  }
  return $term
}

# buffers left driving nothing once the hops move, back to the first one with a load
proc remove_dead_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [loads $net]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc restitch {chains} {
  global arrival_step
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set arrivals [leaf_arrivals]
  set flops {}
  foreach inst [scan_flops] {
    if {[clock_source [$inst findITerm CLK]] eq "clk"} {
      lappend flops $inst
    }
  }
  set units [chain_units $flops]
  set keyed {}
  foreach unit $units {
    lappend keyed [list [lindex [[lindex $unit 0] getLocation] 1] $unit]
  }
  set units [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set count [llength $chains]
  set per_chain [expr {([llength $units] + $count - 1) / $count}]
  set old_nets {}
  set worst 0
  set hops 0
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $chains $chain] head tail
    set band [lrange $units [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

    # units by leaf, each leaf's mean arrival and centre
    set leaves {}
    foreach unit $band {
      dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] $unit
    }
    set keyed {}
    dict for {leaf members} $leaves {
      set times {}
      set x 0
      foreach unit $members {
        lappend times [dict get $arrivals [[lindex $unit 0] findITerm CLK]]
        incr x [lindex [[lindex $unit 0] getLocation] 0]
      }
      set time [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend keyed [list [expr {-int(floor($time / $arrival_step))}] [expr {$x / [llength $members]}] $members]
    }
    set order {}
    set previous ""
    set direction -increasing
    foreach step [lsort -unique -integer [lmap entry $keyed {lindex $entry 0}]] {
      set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
      set group [lsort -integer $direction -index 1 [lsearch -all -inline -index 0 -integer $keyed $step]]
      foreach entry $group {
        set members [lindex $entry 2]
        set by_place {}
        foreach unit $members {
          lassign [[lindex $unit 0] getLocation] x y
          lappend by_place [list $x $y $unit]
        }
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $by_place]] {
          lappend order {*}[lindex $entry 2]
        }
      }
    }

    # reconnect, first from the head, last into the tile
    set net $head
    set previous_time ""
    foreach inst $order {
      set input [$inst findITerm SI]
      lappend old_nets [[$input getNet] getName]
      $input connect $net
      set time [dict get $arrivals [$inst findITerm CLK]]
      if {$previous_time ne "" && $time - $previous_time > $worst} {
        set worst [expr {$time - $previous_time}]
      }
      set previous_time $time
      set net [[$inst findITerm QN] getNet]
    }
    set term [chain_tail $tail]
    lappend old_nets [[$term getNet] getName]
    $term disconnect
    $term connect $net
    lappend report [llength $order]
  }
  foreach name [lsort -unique $old_nets] {
    remove_dead_buffers [$block findNet $name]
  }
  utl::info FLW 154 [format "restitched chains of %s, hops at most %.1f ps later at FF" \
    $report [expr {1e12 * $worst}]]
}

set core_tails {}
foreach chain [dict get $scan_domains clk] {
  lassign $chain port tail
  lappend core_tails [list [chain_head $port] $tail]
}
restitch $core_tails

# Hold buffers (HB1xp67 to HB4xp67, barred with the other xp cells) give a
# scan hop its delay in one cell where BUFx2 takes several.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]

# The repair after the tree removes no buffer, like every timing repair of the
# top (see the top's placement repair).
rename repair_timing repair_timing_default
proc repair_timing {args} {
  repair_timing_default {*}$args -skip_buffer_removal
}

# Every one of the top's flops is on a scan chain, and the chains' hops
# between clock groups need hold buffers. At the default 20% of the cells,
# repair after the tree stopped at 10,192 of them (RSZ-0060).
set hold_buffer_percent 40
