# usage: CORNER=slow MODE=func OUT=build/boundary NETLIST=spe.v SPEF=spe_slow.spef
#   VIEW=lane_slow.lib FLAT=build/flat_timing/flat_func_slow.rpt sta -no_init -exit scripts/boundary_timing.tcl
# The top timed through the lane's view against flat timing of both levels, at
# each tile's flag and operand pins: the worst slack of the paths through them.
source flow/lib/platform.tcl
suppress_msg 1212

set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
file mkdir $out
foreach name {NETLIST SPEF VIEW FLAT} {
  if {![file readable $::env($name)]} {
    error "boundary_timing: no file $::env($name) ($name)"
  }
}

foreach library [cell_libraries $corner] {
  read_liberty $library
}
foreach name {fakeram_256x128 fakeram7_64x256} {
  read_liberty [macro_library $name $corner]
}
read_liberty $::env(VIEW)
read_verilog $::env(NETLIST)
link_design spe
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source constraints/spe_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set tiles [lmap cell [get_cells -filter "ref_name == lane" *] {get_full_name $cell}]
if {[llength $tiles] != 8} {
  error "boundary_timing: [llength $tiles] tiles in the netlist"
}

# the flat report's rows: group, tile, setup, failing, hold, failing, endpoints
set flat [dict create]
set channel [open $::env(FLAT)]
foreach line [split [read $channel] \n] {
  if {[regexp {^(stall to flags|operands)\s+(u_lane_\d)\s+(-?[\d.]+)\s+\d+\s+(-?[\d.]+)\s+\d+\s+\d+$} $line -> group tile setup hold]} {
    dict set flat $group $tile [list $setup $hold]
  }
}
close $channel

proc worst {min_max pins} {
  set ends [find_timing_paths -path_delay $min_max -to $pins -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [expr {1e12 * [[lindex $ends 0] slack]}]
}

set lines {}
lappend lines [format "%-15s %-9s %10s %10s %7s %10s %10s %7s" group tile "view setup" "flat setup" diff "view hold" "flat hold" diff]
set widest 0
foreach group {"stall to flags" operands} ports {{flag_next} {u xm xp ym yp zm zp c0 c1}} {
  foreach tile $tiles {
    if {![dict exists $flat $group $tile]} {
      error "boundary_timing: no row for $group $tile in $::env(FLAT)"
    }
    set pins [get_pins [lmap port $ports {string cat $tile/$port {[*]}}]]
    set row [format "%-15s %-9s" $group $tile]
    foreach min_max {max min} flat_value [dict get $flat $group $tile] {
      set view [worst $min_max $pins]
      if {$view eq ""} {
        error "boundary_timing: no $min_max path through the $group pins of $tile"
      }
      set difference [expr {$view - $flat_value}]
      set widest [expr {max($widest, abs($difference))}]
      append row [format " %10.1f %10.1f %7.1f" $view $flat_value $difference]
    }
    lappend lines $row
  }
}
lappend lines [format "largest difference %.1f ps" $widest]
set channel [open $out/boundary_${mode}_$corner.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
