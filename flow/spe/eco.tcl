# slew, load and fanout first, then setup with ideal clocks
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp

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
