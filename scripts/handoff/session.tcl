source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow lib platform.tcl]
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}

proc need {file} {
  if {![file readable $file]} {
    puts "FAIL no file $file"
    exit 1
  }
  return $file
}

# The kit's clock gates give their clock's fall a condition on the enables, and
# a condition that holds disables the gate's default arc, so with the scan
# enable high in shift mode no rising edge would pass the gate. Read a copy
# without that condition, as sign-off does, written under FOLDER/logs.
proc timer_view {file folder} {
  if {[file extension $file] ne ".lib"} {
    return $file
  }
  set channel [open [need $file]]
  set text [read $channel]
  close $channel
  if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    return $file
  }
  set copy $folder/logs/liberty/[file tail $file]
  file mkdir [file dirname $copy]
  set channel [open $copy.[pid] w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $copy.[pid] $copy
  return $copy
}

# the kit's libraries of one corner, the top's also with the SRAMs' typical views and the lane's view
proc read_corner {folder level corner} {
  foreach library [cell_libraries $corner] {
    read_liberty [timer_view $library $folder]
  }
  if {$level eq "spe"} {
    foreach name {fakeram_256x128 fakeram7_64x256} {
      read_liberty [need [macro_library $name $corner]]
    }
    read_liberty [need $folder/lane_$corner.lib]
  }
}

# the parasitics cover every driver
proc check_annotation {} {
  with_output_to_variable annotation {report_parasitic_annotation}
  foreach kind {unannotated {partially unannotated}} {
    if {![regexp "Found (\\d+) $kind drivers" $annotation -> count]} {
      puts "FAIL no count of $kind drivers in the annotation report"
      exit 1
    }
    if {$count} {
      puts "FAIL $count $kind drivers"
      exit 1
    }
  }
}

# A level's netlist and parasitics of one corner from the hand-off folder, as
# integration reads them in sta.
proc read_level {folder level corner} {
  read_corner $folder $level $corner
  read_verilog [need $folder/$level.v]
  link_design $level
  read_spef [need $folder/${level}_$corner.spef]
  check_annotation
}

# The final database in openroad, as sign-off reads it. Its masters tell the
# SRAMs and the tiles apart, which sdc.tcl leaves out of the mean clock arrival,
# so the budgets take the same register as in sign-off.
proc read_final {database folder level corner} {
  read_db [need $database]
  read_corner $folder $level $corner
  read_spef [need $folder/${level}_$corner.spef]
  check_annotation
}

# a figure in ps, or none where no path is constrained
proc figure {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}
