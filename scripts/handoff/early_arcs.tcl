# usage: MODE=func CORNER=slow HANDOFF=build/handoff sta -no_init -exit scripts/handoff/early_arcs.tcl
# The top's shortest clock-to-output at each output group and the smallest
# input delay that meets hold at each input group, on the final netlist and
# parasitics with the hand-off constraints of one mode and corner, into
# HANDOFF/early_arcs/spe_MODE_CORNER.tsv. Both count from the clock's edge at
# its port, as the hand-off constraints' delays do.
source [file join [file dirname [file normalize [info script]]] session.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set folder $::env(HANDOFF)

# The groups of each mode, as group, clock and direction. Scan ports are timed
# in shift, where scan_en switches, and every other port in func. The resets
# have no hold check.
set expected [dict create \
  func {
    {halo_xm_data clk input} {halo_xm_valid clk input} {halo_xm_ready clk output}
    {halo_xp_data clk input} {halo_xp_valid clk input} {halo_xp_ready clk output}
    {halo_ym_data clk input} {halo_ym_valid clk input} {halo_ym_ready clk output}
    {halo_yp_data clk input} {halo_yp_valid clk input} {halo_yp_ready clk output}
    {out_data clk output} {out_valid clk output} {out_ready clk input}
    {reg_* reg_clk input} {reg_* reg_clk output}
  } \
  shift {
    {scan_* clk input} {scan_* clk output} {scan_* reg_clk input} {scan_* reg_clk output}
  }]
if {![dict exists $expected $mode]} {
  error "early_arcs: no groups for mode $mode"
}

proc group_of {name} {
  regsub {\[[0-9]+\]$} $name {} base
  if {[regexp {^(halo_[a-z]+_[a-z]+|out_[a-z]+)$} $base]} {
    return $base
  } elseif {$base in {clk reg_clk rst_n reg_rst_n}} {
    return ""
  } elseif {[regexp {^(reg|scan)_} $base -> prefix]} {
    return ${prefix}_*
  }
  return $base
}

# chain 8 is on the register clock
proc clock_of {name} {
  if {[string match reg_* $name] || $name in {scan_in[8] scan_out[8]}} {
    return reg_clk
  }
  return clk
}

set constraints [need $folder/constraints/spe_${mode}_$corner.sdc]
read_level $folder spe $corner
read_sdc $constraints

# per group: ports, the binding figure, its port and the path's other end
set found [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set key [list [group_of $name] [clock_of $name] $direction]
  if {$key ni [dict get $expected $mode]} {
    continue
  }
  set pin [sta::get_port_pin_error port $port]
  set value ""
  set worst ""
  if {$direction eq "output"} {
    set ends [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends]} {
      set end [lindex $ends 0]
      set value [expr {[$end data_arrival_time] * 1e12}]
      set worst [expr {[$end slack] * 1e12}]
    }
  } else {
    foreach edge {rise fall} {
      set slack [figure [get_property $pin slack_min_$edge]]
      if {$slack eq "none"} {
        continue
      }
      set needed [expr {[get_property $pin arrival_min_$edge] - $slack}]
      if {$value eq "" || $needed > $value} {
        set value $needed
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  dict lappend found $key [list $name $value $worst]
}

# Outputs bind at their shortest path, inputs at their largest need. The hold
# slack with the constraints' own minimum delays goes beside each figure.
set failures 0
file mkdir $folder/early_arcs
set stream [open $folder/early_arcs/spe_${mode}_$corner.tsv w]
puts $stream "group\tclock\tdirection\tports\tfigure\tps\thold_slack_ps\tport\tpath"
foreach key [dict get $expected $mode] {
  lassign $key group clock direction
  set entries {}
  if {[dict exists $found $key]} {
    set entries [dict get $found $key]
  }
  set timed [lsearch -all -inline -not -index 1 $entries {}]
  if {![llength $timed]} {
    puts "FAIL $group $direction on $clock: no timed path among [llength $entries] ports"
    incr failures
    continue
  }
  set worst [tcl::mathfunc::min {*}[lmap entry $timed {lindex $entry 2}]]
  if {$direction eq "output"} {
    lassign [lindex [lsort -real -increasing -index 1 $timed] 0] port value
    set end [lindex [find_timing_paths -to [get_ports $port] -path_delay min] 0]
    set other [get_full_name [get_property $end startpoint]]
    set kind shortest_clock_to_output
  } else {
    lassign [lindex [lsort -real -decreasing -index 1 $timed] 0] port value
    set end [lindex [find_timing_paths -from [get_ports $port] -path_delay min] 0]
    set other [get_full_name [get_property $end endpoint]]
    set kind hold_input_delay
  }
  puts $stream [join [list $group $clock $direction [llength $entries] $kind [format %.1f $value] [format %.1f $worst] \
    $port $other] "\t"]
  puts [format "%-14s %-8s %-7s %4d %-25s %8.1f ps, hold slack %6.1f ps  %s, %s" $group $clock $direction \
    [llength $entries] $kind $value $worst $port $other]
}
close $stream

if {$failures} {
  puts "EARLY ARCS FAIL, $failures groups without a figure"
  exit 1
}
puts "EARLY ARCS PASS, [llength [dict get $expected $mode]] groups at $corner in $mode"
