source flow/lib/setup.tcl

if {$level ne "spe"} {
  utl::error FLW 230 "the power breakdown reads the top's layout, not $level"
}

# sign-off's folders beside the flow's, as make signoff writes them
set build [file dirname [file dirname $out]]
set signoff [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "$build/signoff_spe"}]
set lane_signoff [expr {[info exists ::env(LANE_SIGNOFF_OUT)] ? $::env(LANE_SIGNOFF_OUT) : "$build/signoff_lane"}]
set limits [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : "signoff/spe.limits.toml"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/power_breakdown/spe_power.rpt"}]
set work [file dirname $report]
file mkdir $work

# inputs
set database $out/6_final.odb
set spef $signoff/parasitics/TT.spef
set macro_views [lsort [glob -nocomplain $signoff/power/macro*.lib]]
if {![llength $macro_views]} {
  utl::error FLW 231 "missing input $signoff/power/macro*.lib"
}
set inputs [concat [list $database $spef $limits scripts/cell_budget.tcl] $macro_views]
foreach folder [list $signoff $lane_signoff] {
  lappend inputs $folder/report.json $folder/power/instances.tsv $folder/power/clocks.log \
    $folder/power/ports.sdc $folder/activity/activity.tcl
}
foreach file $inputs {
  if {![file isfile $file] || ![file readable $file]} {
    utl::error FLW 231 "missing input $file"
  }
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc figure {text name file} {
  if {![regexp "\"$name\": (\[-+0-9.eE\]+)," $text -> value]} {
    utl::error FLW 232 "no figure $name in $file"
  }
  return $value
}

# sign-off's figures, and the layout and lane run that it measured
set figures {}
set report_text [read_text $signoff/report.json]
foreach name {power_mw internal_power_mw switching_power_mw leakage_power_mw clock_power_mw
  sequential_power_mw combinational_power_mw macro_power_mw} {
  dict set figures $name [figure $report_text $name $signoff/report.json]
}
set lane_figures {}
set lane_text [read_text $lane_signoff/report.json]
foreach name {power_mw internal_power_mw switching_power_mw leakage_power_mw clock_power_mw
  sequential_power_mw combinational_power_mw} {
  dict set lane_figures $name [figure $lane_text $name $lane_signoff/report.json]
}
foreach {key file} [list build/flow/spe/6_final.odb $database build/signoff_lane/report.json $lane_signoff/report.json] {
  if {![regexp "\"$key\": \"(\[0-9a-f\]+)\"" $report_text -> recorded]} {
    utl::error FLW 232 "sign-off's report lists no input $key"
  }
  if {[lindex [exec sha256sum $file] 0] ne $recorded} {
    utl::error FLW 233 "$file is not the file that sign-off measured as $key"
  }
}
if {![regexp {macro_mw = \{([^\}]*)\}} [read_text $limits] -> entries]} {
  utl::error FLW 232 "no macro_mw in $limits"
}
set macro_mw {}
foreach {-> master milliwatts} [regexp -all -inline {(\w+) = ([0-9.]+)} $entries] {
  dict set macro_mw $master $milliwatts
}

# Per-instance power as sign-off wrote it. A line that does not parse, or an
# instance of the layout that it lacks, fails the run.
proc read_power {file array} {
  upvar #0 $array power
  set channel [open $file]
  set header [gets $channel]
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    utl::error FLW 234 "$file: unexpected header {$header}"
  }
  set number 1
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]] ||
        ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]] ||
        ![string is double -strict [lindex $fields 4]]} {
      utl::error FLW 234 "$file line $number does not parse: {$line}"
    }
    set power([lindex $fields 0]) [lrange $fields 1 end]
  }
  close $channel
}
read_power $signoff/power/instances.tsv power
read_power $lane_signoff/power/instances.tsv lane_power

# sign-off's clock group, each cell with a clock on an output
proc clock_group {file} {
  set found {}
  foreach {-> name} [regexp -all -inline -line {^GROUP clock (\S+)$} [read_text $file]] {
    dict set found $name 1
  }
  return $found
}
set signoff_clock [clock_group $signoff/power/clocks.log]
set lane_clock [clock_group $lane_signoff/power/clocks.log]

# The cell budget's classes. Its own run gives each hold buffer's path class,
# and its origin and group procs are taken from the script as they stand.
set budget_report $work/cell_budget/spe_6_final.rpt
if {[catch {exec env BLOCK=$level OUT=$out NUM_CORES=$threads DATABASE=6_final.odb REPORT=$budget_report \
    openroad -threads $threads -no_init -exit scripts/cell_budget.tcl >& $work/cell_budget.log} message]} {
  utl::error FLW 235 "scripts/cell_budget.tcl failed, see $work/cell_budget.log: [lindex [split $message \n] 0]"
}
set budget_text [read_text scripts/cell_budget.tcl]
foreach pattern {{\nproc origin \{inst\} \{\n.*?\n\}\n} {\nproc group_of \{inst\} \{\n.*?\n\}\n}
    {\nset origins \{\n.*?\n\}\n} {\nset hold_classes \{\n.*?\n\}\n}} {
  if {![regexp $pattern $budget_text definition]} {
    utl::error FLW 235 "scripts/cell_budget.tcl has no [string map {\\ {} \n {}} [lrange $pattern 0 1]]"
  }
  eval $definition
}
set budget_counts {}
foreach line [split [read_text $budget_report] \n] {
  dict for {key label} $origins {
    if {[regexp "^$label +(\[0-9\]+) " $line -> count]} {
      dict set budget_counts $key $count
    }
  }
}
foreach line [split [read_text [file rootname $budget_report].hold] \n] {
  if {$line ne ""} {
    set hold_class([lindex $line 0]) [lindex $line 1]
  }
}

# The layout on the kit's typical cell libraries and sign-off's copies of the
# macro views, in which the macros' clocked arcs are combinational. With the
# kit's own SRAM views the timer gave the standard cells 0.09 mW less than
# sign-off did.
read_db $database
set block [ord::get_db_block]
define_corners typical
source $platform/liberty_suppressions.tcl
foreach library [concat [cell_libraries typical] $macro_views] {
  read_liberty $library
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
namespace eval ::so {}
source $signoff/activity/activity.tcl
upvar #0 ::so::activity activity
set clock_rate [lindex $activity(clk) 0]
set scene [sta::cmd_scene]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# every instance of the layout in the table, and nothing else
set missing {}
set names {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  dict set names $name 1
  if {![info exists power($name)]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  utl::error FLW 236 "[llength $missing] instances of the layout are not in $signoff/power/instances.tsv, first [lrange $missing 0 4]"
}
set extra [lmap name [array names power] {expr {[dict exists $names $name] ? [continue] : $name}}]
if {[llength $extra]} {
  utl::error FLW 236 "[llength $extra] instances of $signoff/power/instances.tsv are not in the layout, first [lrange $extra 0 4]"
}

# The timer here must give sign-off's power for each standard cell and SRAM.
# Then the flops' and SRAMs' other pins are stopped, keeping their duty, which
# leaves the internal power of the clock pin alone.
foreach inst [sta::network_leaf_instances] {
  set sta_inst([plain [get_full_name $inst]]) $inst
}
set recomputed 0.0
set tabled 0.0
set worst 0.0
set clocked {}
foreach name [array names sta_inst] {
  set cell [lindex $power($name) 0]
  if {[string match *_ASAP7_* $cell] || [string match fakeram* $cell]} {
    set total [lindex [sta::instance_power $sta_inst($name) $scene] 3]
    set recomputed [expr {$recomputed + $total}]
    set tabled [expr {$tabled + [lindex $power($name) 4]}]
    set worst [expr {max($worst, abs($total - [lindex $power($name) 4]))}]
  }
  if {[string match SDFH* $cell] || [string match fakeram* $cell]} {
    lappend clocked $name
  }
}
foreach name $clocked {
  foreach pin [get_pins -of_objects $sta_inst($name)] {
    set port [get_property $pin lib_pin_name]
    if {$port ni {CLK clk} && [info exists activity($name.$port)]} {
      sta::set_power_pin_activity $pin 0 [lindex $activity($name.$port) 1]
    }
  }
}
foreach name $clocked {
  set clock_pin($name) [lindex [sta::instance_power $sta_inst($name) $scene] 0]
}

# origin, by the cell budget's classes
set unmatched {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set inst_of($name) $inst
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
    set class($name) physical
  } elseif {[$master getName] eq "lane"} {
    set class($name) lane
  } elseif {[$master isBlock]} {
    set class($name) sram
  } else {
    set class($name) [origin $inst]
    if {$class($name) eq ""} {
      lappend unmatched "$name ([$master getName])"
    }
  }
}
if {[llength $unmatched]} {
  utl::error FLW 237 "[llength $unmatched] cells match no origin of the cell budget, first [lrange $unmatched 0 4]"
}

# unit of a flop, from the RTL path that its name keeps
set flop_rules {
  {^lane_(u|xm|xp|ym|yp|zm|zp)\[} feeder {operand slices}
  {^lane_c[01]\[} feeder coefficients
  {^(read_register|u_feeder\.word)\[} feeder {read register}
  {^halo_(xm|xp|ym|yp)_word\[} {halo \1} {bank read registers}
  {^u_halo_(xm|xp|ym|yp)\.holding_q\[} {halo \1} {bank read registers}
  {^u_halo_(xm|xp|ym|yp)\.(link_|g_stage\[)} {halo \1} staging
  {^u_halo_(xm|xp|ym|yp)\.} {halo \1} control
  {^u_plane[01]_(lo|hi)\.write_data\[} {planes and write register} {write register}
  {^out_data\[} {result queue} head
  {^u_result_queue\.g_tail\[} {result queue} tail
  {^(u_result_queue\.|room_next\$)} {result queue} control
  {^sweep_(bound_lo|bound_hi|c0|c1)\[} sequencer {sweep registers}
  {^(u_sequencer\.|busy\$|active_op\[|sweep_number\[|feeder_(first|last)\$)} sequencer control
  {^u_reg_block\.c[01]_table\[} {register block} {coefficient table}
  {^(u_reg_block\.|bound_(lo|hi)\[|sweeps\[|coef_len\[|command_(valid|op))} {register block} {registers and port}
  {^(flags_q\[|core_reset_n\$|reg_reset_n\$|u_(core|reg)_reset_sync\.)} {flags and resets} {flags and resets}
}
proc flop_unit {name} {
  foreach {pattern unit part} $::flop_rules {
    set match [regexp -inline $pattern $name]
    if {[llength $match]} {
      return [list [string map [list \\1 [lindex $match 1]] $unit] $part]
    }
  }
  return ""
}
proc sram_unit {name} {
  if {[regexp {^u_halo_(xm|xp|ym|yp)\.} $name -> link]} {
    return "halo $link"
  }
  return "planes and write register"
}
set unknown {}
foreach name [array names class] {
  if {$class($name) eq "flop"} {
    set unit($name) [flop_unit $name]
    if {$unit($name) eq ""} {
      lappend unknown $name
    }
  } elseif {$class($name) eq "sram"} {
    set unit($name) [list [sram_unit $name] SRAM]
  }
}
if {[llength $unknown]} {
  utl::error FLW 237 "[llength $unknown] flops belong to no unit, first [lrange $unknown 0 4]"
}

# part of the clock network, by the names that the tree script gives
set clock_parts {
  {^clock_(entry|root)$} {entry and root}
  {^clock_upper_} {upper tree}
  {^clock_tile_} {tile trunk}
  {^clock_repeat_} repeaters
  {^(clock_delay_(eco_)?[0-9]+|delaybuf_[0-9]+_)$} {delay buffers}
  {_pad[0-9]+$} {stage pads}
  {^clock_gate_[0-9]+_[0-9]+_middle} {middle buffers}
  {^clock_gate_[0-9]+_[0-9]+_leaf_} {leaf buffers}
  {^clock_free_} {free register heads and leaves}
  {^clock_sram_} {SRAM heads and leaves}
  {^clkbuf_} {register clock tree}
}
set part_order {
  {entry and root} {upper tree} {tile trunk} repeaters {delay buffers} {clock gates} {stage pads}
  {middle buffers} {leaf buffers} {free register heads and leaves} {SRAM heads and leaves} {register clock tree}
}
set unplaced {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {$class($name) in {gate copy}} {
    set part($name) {clock gates}
  } elseif {$class($name) in {tree pad delay}} {
    foreach {pattern label} $clock_parts {
      if {[regexp $pattern $name]} {
        set part($name) $label
        break
      }
    }
    if {![info exists part($name)]} {
      lappend unplaced $name
    }
  }
}
if {[llength $unplaced]} {
  utl::error FLW 237 "[llength $unplaced] clock cells fit no part of the tree, first [lrange $unplaced 0 4]"
}

# units of the flops, SRAMs and tiles that a clock net reaches
proc output_of {inst} {
  foreach pin {GCLK Y} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}
proc sinks {net} {
  global sink_memo class unit
  set key [$net getName]
  if {[info exists sink_memo($key)]} {
    return $sink_memo($key)
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [plain [[$iterm getInst] getName]]
    switch -- $class($name) {
      lane {
        dict incr found tiles
      }
      flop - sram {
        dict incr found [lindex $unit($name) 0]
      }
      default {
        set output [output_of [$iterm getInst]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          dict for {sink count} [sinks [$output getNet]] {
            dict incr found $sink $count
          }
        }
      }
    }
  }
  set sink_memo($key) $found
  return $found
}

# the gate above a clock net, or the clock port when none is
proc gate_above {net} {
  global gate_memo
  set key [$net getName]
  if {![info exists gate_memo($key)]} {
    set gate_memo($key) ""
    if {[llength [$net getBTerms]]} {
      set gate_memo($key) "ungated [[lindex [$net getBTerms] 0] getName]"
    } elseif {[set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set gate_memo($key) [gate_name $inst]
      } elseif {[set input [$inst findITerm A]] ne "NULL" && [$input getNet] ne "NULL"} {
        set gate_memo($key) [gate_above [$input getNet]]
      }
    }
  }
  return $gate_memo($key)
}
proc gate_name {inst} {
  set name [plain [$inst getName]]
  if {$::class($name) eq "copy"} {
    regexp {^(.*)_[0-9]+$} $name -> name
  }
  return [regsub {\.u_icg$} $name {}]
}

foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[info exists part($name)]} {
    set sink_units [sinks [[output_of $inst] getNet]]
    if {![dict size $sink_units]} {
      utl::error FLW 237 "clock cell $name reaches no flop, SRAM or tile"
    }
    set unit($name) [expr {[dict size $sink_units] == 1 ? [lindex [dict keys $sink_units] 0] : "shared"}]
    set input [expr {$part($name) eq "clock gates" ? "CLK" : "A"}]
    set above($name) [gate_above [[$inst findITerm $input] getNet]]
  } elseif {$class($name) eq "flop"} {
    set above($name) [gate_above [[$inst findITerm CLK] getNet]]
  }
}

# A chain of delay buffers ends on its group's head. A buffer ahead of a gate
# toggles at the clock's full rate whatever the gate's enable.
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[info exists part($name)] && $part($name) eq "delay buffers"} {
    set next $inst
    while {1} {
      set loads [lmap iterm [[[$next findITerm Y] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
      }]
      set next [[lindex $loads 0] getInst]
      if {[llength $loads] != 1 || ![info exists part([plain [$next getName]])] ||
          $part([plain [$next getName]]) ne "delay buffers"} {
        break
      }
    }
    if {[llength $loads] != 1} {
      utl::error FLW 237 "delay buffer $name leads to [llength $loads] loads, not to one group's head"
    }
    set head($name) [expr {[string match delaybuf_* $name] ? "register clock" : [group_of $next]}]
    if {$head($name) eq ""} {
      utl::error FLW 237 "delay buffer $name leads to [plain [$next getName]], which heads no group"
    }
    if {[string match ICG* [[$next getMaster] getName]]} {
      set ahead_of($name) [gate_name $next]
    }
  }
}

# sums of count and power under a key, in mW
proc mw {value} {
  return [format %.3f $value]
}
proc add {table key name {clock 0.0}} {
  upvar #0 $table sums
  lassign $::power($name) cell internal switching leakage total
  if {![info exists sums($key)]} {
    set sums($key) {0 0.0 0.0 0.0 0.0 0.0}
  }
  lassign $sums($key) count sum_internal sum_switching sum_leakage sum_total sum_clock
  set sums($key) [list [incr count] [expr {$sum_internal + 1e3 * $internal}] \
    [expr {$sum_switching + 1e3 * $switching}] [expr {$sum_leakage + 1e3 * $leakage}] \
    [expr {$sum_total + 1e3 * $total}] [expr {$sum_clock + 1e3 * $clock}]]
}
proc increase {table key value} {
  upvar #0 $table sums
  set sums($key) [expr {([info exists sums($key)] ? $sums($key) : 0.0) + $value}]
}
proc total_of {table {column 4}} {
  upvar #0 $table sums
  set sum 0.0
  foreach key [array names sums] {
    set sum [expr {$sum + [lindex $sums($key) $column]}]
  }
  return $sum
}

# Nets into the tiles, followed back through buffers and inverters to their
# drivers. Each cell counts once, under the first kind of net that reaches it.
proc tile_input_kind {pin} {
  foreach {pattern kind} {
    {^(u|xm|xp|ym|yp|zm|zp)\[} operands {^c[01]\[} coefficients {^flag_next\[} flags
    {^scan_} scan
  } {
    if {[regexp $pattern $pin]} {
      return $kind
    }
  }
  return ""
}
set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set kind [tile_input_kind [[$iterm getMTerm] getName]]
    if {$kind eq ""} {
      utl::error FLW 237 "tile input [$inst getName]/[[$iterm getMTerm] getName] is of no known kind"
    }
    dict incr tile_pins $kind
    set net [$iterm getNet]
    while {1} {
      if {![info exists tile_net([$net getName])]} {
        set tile_net([$net getName]) [list $kind $net]
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set driving [$driver getInst]
      set name [plain [$driving getName]]
      set inputs [lmap pin [$driving getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      set single [expr {[llength $inputs] == 1 && [regexp {^(BUF|INV|HB)} [[$driving getMaster] getName]]}]
      if {![info exists on_tile_net($name)]} {
        set on_tile_net($name) [list $kind [expr {$single ? "path" : "driver"}]]
      }
      if {!$single} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
}

# Those nets' capacitance, and their switching power, which sign-off gives
# to the driving cell, split between wire and pins as the capacitance is.
foreach {key entry} [array get tile_net] {
  lassign $entry kind net
  set timer_net [sta::find_net $key]
  if {$timer_net eq "NULL" || $timer_net eq ""} {
    utl::error FLW 237 "the timer has no net $key"
  }
  set wire [$timer_net wire_capacitance $scene max]
  set pins [$timer_net pin_capacitance $scene max]
  set switching 0.0
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set switching [expr {1e3 * [lindex $power([plain [[$driver getInst] getName]]) 2]}]
  }
  increase tile_nets $kind 1
  increase tile_wire $kind [expr {1e12 * $wire}]
  increase tile_pin_cap $kind [expr {1e12 * $pins}]
  increase tile_switching $kind $switching
  increase tile_wire_switching $kind [expr {$wire + $pins > 0 ? $switching * $wire / ($wire + $pins) : 0.0}]
}

# every cell into its tables
set full_rate [expr {0.99 * $clock_rate}]
set cells {}
foreach name [lsort [array names class]] {
  set cell [lindex $power($name) 0]
  if {$class($name) eq "physical"} {
    if {[lindex $power($name) 4] != 0.0} {
      utl::error FLW 237 "physical cell $name ($cell) draws [expr {1e3 * [lindex $power($name) 4]}] mW"
    }
    continue
  }
  set clock [expr {[info exists clock_pin($name)] ? $clock_pin($name) : 0.0}]
  set group ""
  if {$class($name) in {lane sram}} {
    add by_macro [list $class($name) $cell] $name $clock
  } else {
    add by_origin $class($name) $name
    add by_group [expr {[dict exists $signoff_clock $name] ? "clock" : $class($name) eq "flop" ? "sequential" : "combinational"}] $name
    if {![regexp {_(SL|L|R)$} $cell -> vt]} {
      utl::error FLW 237 "$name ($cell) is of no threshold voltage"
    }
    add by_vt $vt $name
  }
  if {[info exists part($name)]} {
    add clock_by_part $part($name) $name
    add clock_by_pair [list $part($name) $unit($name)] $name
    add clock_by_unit [list $unit($name) $part($name)] $name
    if {![dict exists $signoff_clock $name]} {
      utl::error FLW 238 "clock cell $name is not in sign-off's clock group"
    }
  } elseif {[dict exists $signoff_clock $name]} {
    utl::error FLW 238 "$name ($cell) is in sign-off's clock group but in no part of the tree"
  }
  if {$class($name) eq "flop"} {
    add flops_by_unit $unit($name) $name $clock
    add flops_by_top_unit [lindex $unit($name) 0] $name $clock
    add clock_by_unit [list [lindex $unit($name) 0] {flop clock pins}] $name $clock
    set rate [lindex $activity($name.CLK) 0]
    if {$rate >= $full_rate} {
      add full_rate_flops $unit($name) $name $clock
      add full_rate_flops [lindex $unit($name) 0] $name $clock
    }
    increase data_rate $unit($name) [lindex $activity($name.QN) 0]
    increase edge_rate $unit($name) $rate
    increase clock_energy $cell $clock
    increase clock_edges $cell $rate
    set group $above($name)
    add group_flops $group $name $clock
    dict set group_units $group [lindex $unit($name) 0] 1
  }
  if {$class($name) eq "sram"} {
    add clock_by_unit [list [lindex $unit($name) 0] {SRAM clock pins}] $name $clock
    lappend sram_rows [list $name $cell [format %.3f [lindex $activity($name.ce_in) 1]] \
      [format %.3f [expr {[lindex $activity($name.clk) 0] / $clock_rate}]] [mw [expr {1e3 * $clock}]] \
      [mw [expr {1e3 * [lindex $power($name) 4]}]]]
  }
  if {$class($name) in {gate copy}} {
    set group [gate_name $inst_of($name)]
    add group_gates $group $name
  } elseif {[info exists ahead_of($name)]} {
    set group $ahead_of($name)
    add group_delays $group $name
  } elseif {[info exists part($name)] && ![string match ungated* $above($name)]} {
    set group $above($name)
    add group_subtree $group $name
  }
  if {[info exists head($name)]} {
    set rate [lindex $activity($name.A) 0]
    add delay_by_head [list $head($name) [expr {$rate >= $full_rate ? "full clock rate" : "below the full rate"}]] $name
    if {[info exists ahead_of($name)]} {
      set enable [lindex $activity($ahead_of($name).u_icg.ENA) 1]
      add delay_ahead [expr {$rate < $full_rate ? "below the full rate" : $enable < 0.5 ? \
        "ahead of gates enabled in less than half the cycles" : "ahead of gates enabled in half the cycles or more"}] $name
    }
  }
  set tile_role ""
  if {[info exists on_tile_net($name)]} {
    lassign $on_tile_net($name) kind role
    set tile_role "$kind $role"
    set origin_label $class($name)
    if {$class($name) eq "repair"} {
      regexp {^([a-z_]+)[0-9]+$} $name -> origin_label
    }
    add tile_cells [list $kind $role $origin_label] $name
  }
  if {$class($name) ni {flop lane sram} && ![dict exists $signoff_clock $name]} {
    set label $class($name)
    if {$class($name) eq "hold"} {
      if {![info exists hold_class($name)]} {
        utl::error FLW 237 "hold buffer $name has no path class in the cell budget's list"
      }
      set label "hold, $hold_class($name)"
    }
    add combinational [list $label [expr {$tile_role eq "" ? "elsewhere" : "on tile nets"}]] $name
  }
  lappend cells [join [list $name $cell $class($name) [expr {[info exists part($name)] ? $part($name) : ""}] \
    [expr {[info exists unit($name)] ? [join $unit($name) ", "] : ""}] $group $tile_role \
    {*}[lrange $power($name) 1 end] $clock] \t]
}

# The lane from its own sign-off files, by the names that its flow gives.
foreach {-> key rate duty} [regexp -all -inline -line {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} \
    [read_text $lane_signoff/activity/activity.tcl]] {
  set lane_activity([string map {\\ {}} $key]) [list $rate $duty]
}
set lane_rate [lindex $lane_activity(clk) 0]
set lane_rules {
  {^clock_root$} {clock tree} root
  {^clock_branch_} {clock tree} branches
  {^clock_gate_[0-9]+_middle_} {clock tree} {middle buffers}
  {^clock_gate_[0-9]+_leaf_} {clock tree} {leaf buffers}
  {^clock_delay_[0-9]+$} {clock tree} {delay buffers}
  {^clock_free} {clock tree} {free register buffers}
  {^hold[0-9]+$} combinational {hold buffers}
  {^(input|output)[0-9]+$} combinational {port buffers}
  {^(place|wire|load_slew|max_cap|rebuffer|clone)[0-9]+$} combinational {repair buffers}
  {^_[0-9]+_$} combinational {synthesized logic}
}
set lane_unmatched {}
foreach name [array names lane_power] {
  lassign $lane_power($name) cell internal switching leakage total
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    if {$total != 0.0} {
      utl::error FLW 237 "lane: physical cell $name ($cell) draws [expr {1e3 * $total}] mW"
    }
    continue
  }
  set power(lane:$name) $lane_power($name)
  set label ""
  if {[string match SDFH* $cell]} {
    set label {flops flops}
    set rate [lindex $lane_activity($name.CLK) 0]
    set estimate 0.0
    if {[info exists clock_energy($cell)]} {
      set estimate [expr {$rate * $clock_energy($cell) / $clock_edges($cell)}]
    }
    add lane_parts $label lane:$name $estimate
    if {$rate >= 0.99 * $lane_rate} {
      add lane_parts {flops {flops clocked at the full rate}} lane:$name $estimate
    }
  } elseif {[string match ICG* $cell]} {
    set label {{clock tree} {stage gates}}
    lappend lane_duties [lindex $lane_activity($name.ENA) 1]
    lappend lane_gclk [expr {[lindex $lane_activity($name.GCLK) 0] / $lane_rate}]
  } else {
    foreach {pattern lane_group lane_part} $lane_rules {
      if {[regexp $pattern $name]} {
        set label [list $lane_group $lane_part]
        break
      }
    }
  }
  if {$label eq ""} {
    lappend lane_unmatched "$name ($cell)"
    continue
  }
  if {[lindex $label 0] ne "flops"} {
    add lane_parts $label lane:$name
  }
  add lane_groups [expr {[dict exists $lane_clock $name] ? "clock" : [lindex $label 0] eq "flops" ? "sequential" : "combinational"}] lane:$name
  if {[regexp {_(SL|L|R)$} $cell -> vt]} {
    add lane_vt $vt lane:$name
  }
  if {[lindex $label 0] eq "clock tree" && ![dict exists $lane_clock $name]} {
    utl::error FLW 238 "lane: clock cell $name is not in sign-off's clock group"
  }
}
if {[llength $lane_unmatched]} {
  utl::error FLW 237 "lane: [llength $lane_unmatched] cells fit no class, first [lrange $lane_unmatched 0 4]"
}

# reconciliation with sign-off's figures, to 0.5%
set misses {}
set checks {}
proc agree {label ours theirs} {
  set off [expr {$theirs == 0.0 ? abs($ours) : abs($ours - $theirs) / abs($theirs)}]
  lappend ::checks [list $label [format %.3f $ours] [format %.3f $theirs] [format %.3f%% [expr {100 * $off}]]]
  if {$off > 0.005} {
    lappend ::misses "$label: [format %.3f $ours] against sign-off's [format %.3f $theirs] mW"
  }
}
proc column {table key column} {
  upvar #0 $table sums
  return [expr {[info exists sums($key)] ? [lindex $sums($key) $column] : 0.0}]
}
set standard [total_of by_origin]
set sram_liberty 0.0
set sram_locked 0.0
set tiles 0.0
set sram_count 0
set macro_rows {}
foreach key [lsort [array names by_macro]] {
  lassign $key kind master
  lassign $by_macro($key) count internal switching leakage total clock
  if {$kind eq "lane"} {
    set added [dict get $lane_figures power_mw]
    set tiles [expr {$tiles + $count * $added}]
    lappend macro_rows [list "tiles ($master, each at its own sign-off's power)" $count - - - [format %.3f [expr {$count * $added}]]]
  } else {
    if {![dict exists $macro_mw $master]} {
      utl::error FLW 232 "$limits states no macro_mw for $master"
    }
    set added [dict get $macro_mw $master]
    incr sram_count $count
    set sram_liberty [expr {$sram_liberty + $total}]
    set sram_locked [expr {$sram_locked + $count * $added}]
    lappend macro_rows [list "$master, Liberty (clock pin [format %.3f $clock])" $count [format %.3f $internal] \
      [format %.3f $switching] [format %.3f $leakage] [format %.3f $total]]
    lappend macro_rows [list "$master, macro_mw of the limits ($added each)" $count - - - [format %.3f [expr {$count * $added}]]]
  }
}
foreach group {clock sequential combinational} {
  agree "standard cells, sign-off's $group group" [column by_group $group 4] [dict get $figures ${group}_power_mw]
}
agree "clock network cells by part" [total_of clock_by_part] [dict get $figures clock_power_mw]
agree "flops by unit" [total_of flops_by_unit] [dict get $figures sequential_power_mw]
agree "combinational cells by origin" [total_of combinational] [dict get $figures combinational_power_mw]
agree "standard cells and SRAMs recomputed here" [expr {1e3 * $recomputed}] [expr {1e3 * $tabled}]
agree "macros: SRAM Liberty, macro_mw and tiles" [expr {$sram_liberty + $sram_locked + $tiles}] [dict get $figures macro_power_mw]
foreach {share column} {internal 1 switching 2 leakage 3} {
  set macro_part 0.0
  foreach key [array names by_macro] {
    set macro_part [expr {$macro_part + [lindex $by_macro($key) $column]}]
  }
  agree "$share, standard cells and SRAMs" [expr {[total_of by_origin $column] + $macro_part}] [dict get $figures ${share}_power_mw]
}
agree "element" [expr {$standard + $sram_liberty + $sram_locked + $tiles}] [dict get $figures power_mw]
agree "lane" [total_of lane_groups] [dict get $lane_figures power_mw]
foreach {share column} {internal 1 switching 2 leakage 3} {
  agree "lane, $share" [total_of lane_groups $column] [dict get $lane_figures ${share}_power_mw]
}
foreach group {clock sequential combinational} {
  agree "lane, sign-off's $group group" [column lane_groups $group 4] [dict get $lane_figures ${group}_power_mw]
}

# tables
set lines {}
proc table {title header rows} {
  set widths {}
  foreach row [concat [list $header] $rows] {
    set index 0
    foreach field $row {
      set width [string length $field]
      if {[llength $widths] <= $index} {
        lappend widths $width
      } elseif {$width > [lindex $widths $index]} {
        lset widths $index $width
      }
      incr index
    }
  }
  lappend ::lines "" $title
  foreach row [concat [list $header] $rows] {
    set fields {}
    set index 0
    foreach field $row {
      lappend fields [format [expr {$index == 0 ? "%-*s" : "%*s"}] [lindex $widths $index] $field]
      incr index
    }
    lappend ::lines [string trimright [join $fields "  "]]
  }
}
proc sum_row {label values {extra {}}} {
  lassign $values count internal switching leakage total clock
  return [concat [list $label $count [mw $internal] [mw $switching] [mw $leakage] [mw $total]] $extra]
}
set power_header {{} cells internal switching leakage total}

lappend lines "$design, $database with $spef, activity of $signoff/activity/activity.tcl, all figures in mW at TT"
set busy [lsearch -inline -glob [array names activity] {busy$*.QN}]
lappend lines [format "clock %.4g toggles/s; the sequencer is busy in %.1f%% of the workload" $clock_rate \
  [expr {100 * (1 - [lindex $activity($busy) 1])}]]
lappend lines [format "the timer here gives %.6f mW for the standard cells and SRAMs, sign-off %.6f mW, worst cell off by %.3g mW" \
  [expr {1e3 * $recomputed}] [expr {1e3 * $tabled}] [expr {1e3 * $worst}]]

set rows {}
foreach group {clock sequential combinational} {
  lappend rows [sum_row "standard cells, $group" [expr {[info exists by_group($group)] ? $by_group($group) : {0 0 0 0 0 0}}]]
}
set rows [concat $rows $macro_rows]
lappend rows [list total {} {} {} {} [mw [expr {$standard + $sram_liberty + $sram_locked + $tiles}]]]
table "totals" $power_header $rows

table "reconciliation with sign-off (within 0.5%)" {{} here sign-off off} $checks

set rows {}
foreach label $part_order {
  if {[info exists clock_by_part($label)]} {
    lappend rows [sum_row $label $clock_by_part($label)]
  }
}
lappend rows [sum_row "clock network cells" [list [llength [array names part]] [total_of clock_by_part 1] \
  [total_of clock_by_part 2] [total_of clock_by_part 3] [total_of clock_by_part 4]]]
set flop_clock [total_of flops_by_unit 5]
set sram_clock 0.0
foreach key [array names by_macro] {
  set sram_clock [expr {$sram_clock + [lindex $by_macro($key) 5]}]
}
lappend rows [list "flops' clock pins (internal)" [column by_origin flop 0] [mw $flop_clock] {} {} [mw $flop_clock]]
lappend rows [list "SRAMs' clock pins (internal, typical view)" $sram_count [mw $sram_clock] {} {} [mw $sram_clock]]
table "clock network by part" $power_header $rows

set column_parts {
  {trunk and upper} {{entry and root} {upper tree} repeaters {tile trunk} {register clock tree}}
  delay {{delay buffers}}
  gates {{clock gates}}
  {leaves and heads} {{stage pads} {middle buffers} {leaf buffers} {free register heads and leaves} {SRAM heads and leaves}}
  {flop clock pins} {{flop clock pins}}
  {SRAM clock pins} {{SRAM clock pins}}
}
set units [lsort -unique [lmap key [array names clock_by_unit] {lindex $key 0}]]
set rows {}
foreach unit_name $units {
  set row [list $unit_name]
  set sum 0.0
  foreach {label members} $column_parts {
    set value 0.0
    foreach member $members {
      set key [list $unit_name $member]
      set value [expr {$value + ([info exists clock_by_unit($key)] ? [lindex $clock_by_unit($key) [expr {$member in {{flop clock pins} {SRAM clock pins}} ? 5 : 4}]] : 0.0)}]
    }
    lappend row [mw $value]
    set sum [expr {$sum + $value}]
  }
  lappend rows [concat $row [mw $sum]]
}
table "clock network by unit (cells by the units of the sinks they reach, clock pins as internal power)" \
  [concat {{}} [dict keys $column_parts] total] $rows

set rows {}
foreach key [lsort [array names clock_by_pair]] {
  lappend rows [sum_row [join $key ", "] $clock_by_pair($key)]
}
table "clock network cells by part and unit" $power_header $rows

set rows {}
foreach key [lsort [array names delay_by_head]] {
  lappend rows [sum_row [join $key ", "] $delay_by_head($key)]
}
table "delay buffers by the head of their chain and by the rate at which they toggle" $power_header $rows

set rows {}
foreach group [lsort [array names group_flops]] {
  set row [list $group]
  if {[string match ungated* $group]} {
    lappend row - - - -
  } else {
    set gate_key "$group.u_icg"
    lappend row [lindex $group_gates($group) 0] [format %.3f [lindex $activity($gate_key.ENA) 1]] \
      [format %.3f [expr {[lindex $activity($gate_key.GCLK) 0] / [lindex $activity($gate_key.CLK) 0]}]]
    lappend row [mw [column group_gates $group 4]]
  }
  lappend row [join [dict keys [dict get $group_units $group]] ", "] [lindex $group_flops($group) 0] \
    [mw [column group_delays $group 4]] [mw [column group_subtree $group 4]] [mw [column group_flops $group 5]] \
    [mw [column group_flops $group 4]]
  lappend row [mw [expr {[column group_gates $group 4] + [column group_delays $group 4] + [column group_subtree $group 4] + \
    [column group_flops $group 4]}]]
  lappend rows $row
}
table "clock gates (original and copies), with the delay buffers ahead of them, the cells below and their flops" \
  {{} cells enable {clock rate} gates unit flops {delay ahead} below {flop clock pins} flops total} $rows

set rows {}
foreach key [lsort [array names delay_ahead]] {
  lappend rows [sum_row $key $delay_ahead($key)]
}
table "delay buffers ahead of clock gates, by the gate's enable duty" $power_header $rows

# gates of the same kind together, over indices and links
foreach group [lsort [array names group_gates]] {
  set kind [regsub {u_halo_(xm|xp|ym|yp)} [regsub -all {\[[0-9]+\]} $group {[*]}] {u_halo_*}]
  lappend kind_groups($kind) $group
}
set rows {}
foreach kind [lsort [array names kind_groups]] {
  set enables [lmap group $kind_groups($kind) {lindex $activity($group.u_icg.ENA) 1}]
  set sums {0 0 0.0 0.0 0.0 0.0 0.0}
  foreach group $kind_groups($kind) {
    set values [list [lindex $group_gates($group) 0] [lindex $group_flops($group) 0] [column group_gates $group 4] \
      [column group_delays $group 4] [column group_subtree $group 4] [column group_flops $group 5] [column group_flops $group 4]]
    set sums [lmap sum $sums value $values {expr {$sum + $value}}]
  }
  lassign $sums kind_cells kind_flops gates delays below clock_pins flop_total
  lappend rows [list $kind [llength $kind_groups($kind)] $kind_cells [format "%.3f to %.3f" [tcl::mathfunc::min {*}$enables] \
    [tcl::mathfunc::max {*}$enables]] $kind_flops [mw $gates] [mw $delays] [mw $below] [mw $clock_pins] [mw $flop_total] \
    [mw [expr {$gates + $delays + $below + $flop_total}]]]
}
table "clock gates by kind" {{} gates cells enable flops gates {delay ahead} below {flop clock pins} flops total} $rows

table "SRAMs (typical views)" {{} cell {ce_in duty} {clock rate} {clock pin} Liberty} $sram_rows

set rows {}
foreach key [lsort [array names flops_by_unit]] {
  set full [expr {[info exists full_rate_flops($key)] ? [lindex $full_rate_flops($key) 0] : 0}]
  lappend rows [sum_row [join $key ", "] $flops_by_unit($key) [list [mw [lindex $flops_by_unit($key) 5]] $full \
    [expr {$edge_rate($key) > 0 ? [format %.1f%% [expr {200 * $data_rate($key) / $edge_rate($key)}]] : "-"}]]]
}
lappend rows [sum_row total [list [column by_origin flop 0] [total_of flops_by_unit 1] [total_of flops_by_unit 2] \
  [total_of flops_by_unit 3] [total_of flops_by_unit 4]] [list [mw $flop_clock]]]
table "flops by unit (clock pin: the part of internal power on the clock pin; output toggles per clocked cycle)" \
  [concat $power_header {{clock pin} {at full rate} {output toggles}}] $rows

set rows {}
foreach key [lsort [array names flops_by_top_unit]] {
  set full [expr {[info exists full_rate_flops($key)] ? [lindex $full_rate_flops($key) 0] : 0}]
  lappend rows [sum_row $key $flops_by_top_unit($key) [list [mw [lindex $flops_by_top_unit($key) 5]] $full]]
}
table "flops by unit, parts together" [concat $power_header {{clock pin} {at full rate}}] $rows

set rows {}
foreach key [lsort [array names tile_cells]] {
  lappend rows [sum_row [join $key ", "] $tile_cells($key)]
}
table "nets into the tiles: drivers and the cells on the way, each cell once" $power_header $rows
set rows {}
foreach {kind count} $tile_pins {
  lappend rows [list $kind $count [format %.0f $tile_nets($kind)] [format %.3f $tile_wire($kind)] \
    [format %.3f $tile_pin_cap($kind)] [mw $tile_switching($kind)] [mw $tile_wire_switching($kind)]]
}
table "nets into the tiles by kind (capacitance in pF, switching in mW)" \
  {{} {tile pins} nets {wire cap} {pin cap} switching {on wire}} $rows

set rows {}
foreach key [lsort [array names combinational]] {
  lappend rows [sum_row [join $key ", "] $combinational($key)]
}
table "combinational cells by the cell budget's origin, on the nets into the tiles or elsewhere" $power_header $rows

set rows {}
dict for {origin_class label} $origins {
  if {[info exists by_origin($origin_class)]} {
    set budget [expr {[dict exists $budget_counts $origin_class] ? [dict get $budget_counts $origin_class] : "-"}]
    if {$budget ne [lindex $by_origin($origin_class) 0]} {
      lappend misses "$label: [lindex $by_origin($origin_class) 0] cells here, $budget in $budget_report"
    }
    lappend rows [sum_row $label $by_origin($origin_class)]
  }
}
table "standard cells by the cell budget's origin" $power_header $rows

set rows {}
foreach vt {L R SL} {
  lappend rows [sum_row "top, _$vt" [expr {[info exists by_vt($vt)] ? $by_vt($vt) : {0 0 0 0 0 0}}]]
}
foreach key [lsort [array names by_macro]] {
  if {[lindex $key 0] eq "sram"} {
    lappend rows [sum_row "top, [lindex $key 1] (typical view)" $by_macro($key)]
  }
}
foreach vt {L R SL} {
  lappend rows [sum_row "lane, _$vt" [expr {[info exists lane_vt($vt)] ? $lane_vt($vt) : {0 0 0 0 0 0}}]]
}
table "cells by threshold voltage" $power_header $rows

set rows {}
foreach key [lsort [array names lane_parts]] {
  set extra {}
  if {[lindex $key 0] eq "flops"} {
    set extra [list [mw [lindex $lane_parts($key) 5]]]
  }
  lappend rows [sum_row [join $key ", "] $lane_parts($key) $extra]
}
foreach group {clock sequential combinational} {
  lappend rows [sum_row "sign-off's $group group" [expr {[info exists lane_groups($group)] ? $lane_groups($group) : {0 0 0 0 0 0}}]]
}
table "lane, from its own sign-off (flops' clock pin estimated at the top's energy per edge of the same cell)" \
  [concat $power_header {{clock pin}}] $rows
lappend lines [format "lane stage gates: %d, enable duty %.3f to %.3f, gated clock at %.3f to %.3f of the clock rate" \
  [llength $lane_duties] [tcl::mathfunc::min {*}$lane_duties] [tcl::mathfunc::max {*}$lane_duties] \
  [tcl::mathfunc::min {*}$lane_gclk] [tcl::mathfunc::max {*}$lane_gclk]]

puts [join $lines \n]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
set channel [open [file rootname $report].tsv w]
puts $channel [join [list [join {instance cell origin part unit group tile_net internal_w switching_w leakage_w total_w clock_pin_w} \t] {*}$cells] \n]
close $channel

if {[llength $misses]} {
  utl::error FLW 239 "[llength $misses] sums do not reconcile with sign-off, first [lrange $misses 0 2]"
}
utl::info FLW 239 "every sum within 0.5% of sign-off's figures, report $report"
