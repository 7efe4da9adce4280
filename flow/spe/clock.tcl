# The tree builder puts SRAMs and tiles on one macro tree, clocked apart from the
# registers. Each SRAM's clock pin is taken off before the tree and joined after
# it to the leaf net of the nearest register on the same ungated clock, so that
# it is clocked with the registers that face it.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lappend srams [list $inst [$pin getNet]]
    $pin disconnect
  }
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# the leaf nets whose driver chain back to the SRAM's clock net holds buffers only
proc ungated_leaf {root x y} {
  set best ""
  set distance 1e18
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set current $net
    while {$current ne $root} {
      set driver ""
      foreach term [$current getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        set current ""
        break
      }
      set current [[$driver findITerm A] getNet]
    }
    if {$current ne $root} {
      continue
    }
    lassign [$inst getLocation] flop_x flop_y
    set span [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$span < $distance} {
      set distance $span
      set best $net
    }
  }
  return $best
}
foreach entry $srams {
  lassign $entry inst root
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set leaf [ungated_leaf $root $x $y]
  if {$leaf eq ""} {
    utl::error FLW 150 "no ungated register leaf for [$inst getName]"
  }
  [$inst findITerm clk] connect $leaf
}
set_propagated_clock [all_clocks]
