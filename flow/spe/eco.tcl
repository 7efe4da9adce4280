# A net into several tiles (coefficients, flags' next state, scan enable) gets a
# buffer of its own beside each tile's pins. One buffer drove the flag net of a
# whole tile column, and its slow edge cost each east tile's first cell up to
# 453 ps, which the tile's view did not show. The tiles' views bound each
# input's transition, and repair below keeps every pin within it.
set block [ord::get_db_block]
set tile_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]
  }
}
set tile_buffers 0
set shared_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getName] in $clock_nets} {
    continue
  }
  set by_tile {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "lane"} {
      dict lappend by_tile [[$iterm getInst] getName] $iterm
    }
  }
  if {[dict size $by_tile] < 2} {
    continue
  }
  incr shared_nets
  dict for {tile pins} $by_tile {
    set name tile_input_$tile_buffers
    set inst [odb::dbInst_create $block $tile_buffer $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    set x 0
    set y 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      $iterm disconnect
      $iterm connect $output
    }
    # the tiles' pins are on their west face, so the buffer stands west of them
    set x [expr {$x / [llength $pins] - 2 * [$block getDbUnitsPerMicron] - [$tile_buffer getWidth]}]
    set y [expr {$y / [llength $pins] - [$tile_buffer getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType TIMING
    incr tile_buffers
  }
}
utl::info FLW 161 "$tile_buffers buffers beside the tiles on $shared_nets nets into more than one tile"
estimate_parasitics -placement

# slew, load and fanout first, then setup with ideal clocks
repair_design -slew_margin 20 -cap_margin 20
# The top's timing repair removes no buffer, here and in the later stages, so
# that it cannot take out the buffers beside the tiles. (It was set when the
# slew at u_lane_7's coefficient pins was read as four such buffers removed;
# spe_balance found 232 made and 232 kept in spe_closure too, and those nets had
# been buffered by global placement before this step, so none of them was ever
# there. With the buffers set dont_touch, repair_design stopped: RSZ-3006, no
# buffer before their loads.)
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp -skip_buffer_removal

# The channels' soft blockages let global placement spill a few feeder registers
# into a channel's west mouth. Move each logic cell found in a channel to the
# feeder strip beside it, for detailed placement to legalize there.
set block [ord::get_db_block]
set array_x [expr {[tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "lane" ? [[$inst getBBox] xMin] : 1e12}
}]]}]
set moved 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [regexp {^(BUF|INV|HB)} [$master getName]]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMax] && [$box xMin] < [$cell xMax] && [$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax]} {
      $inst setLocation [expr {int($array_x) - [$master getWidth]}] [$cell yMin]
      incr moved
    }
  }
}
utl::info FLW 160 "$moved logic cells moved out of the tile channels"
