source flow/lib/setup.tcl

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

read_database $::env(DATABASE)
set block [ord::get_db_block]

# every name in the constraints matches an object
utl::redirectStringBegin
read_constraints func 0
set text [utl::redirectStringEnd]
foreach line [split $text \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail "constraints: $line"
  }
}

# every endpoint has a check. Shift mode is left to the early sign-off run,
# because OpenSTA passes no edge through a clock gate whose test enable is tied
# high, which leaves the gated registers untimed in this tool alone.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set text [utl::redirectStringEnd]
foreach line [split $text \n] {
  if {[regexp -nocase {unconstrained|no clock} $line]} {
    fail "timing: $line"
  }
}

# macros placed and fixed, inside the core, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# every supply pin on its net, and each net a connected grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      set net [$term getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        incr unconnected
        if {$unconnected <= 10} {
          fail "supply: [$inst getName]/[[$term getMTerm] getName] is not on $expected"
        }
      }
    }
  }
}
if {$unconnected > 10} {
  fail "supply: [expr {$unconnected - 10}] more supply pins off their nets"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply: $net grid: $message"
  }
}

if {$failures} {
  puts "check_flow $level: $failures failures"
  exit 1
}
puts "check_flow $level: constraints, endpoints, macros and supplies pass"
