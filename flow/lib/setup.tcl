source flow/lib/platform.tcl
set level $::env(BLOCK)
source flow/$level/setup.tcl
set out $::env(OUT)
set threads $::env(NUM_CORES)
set_thread_count $threads

proc read_views {} {
  global tech_lef cell_lefs macros blocks
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach name $macros {
    read_lef [macro_lef $name]
  }
  foreach name $blocks {
    read_lef [block_lef $name]
  }
  read_libraries
}

proc read_libraries {{corners {slow fast}}} {
  global macros blocks platform
  source $platform/liberty_suppressions.tcl
  # the FF and SS files of a few RVT cells differ in their arcs, which is harmless here
  suppress_message STA 1111
  define_corners {*}$corners
  # The SRAMs' one typical view serves every corner. OpenSTA keeps the first
  # read of a library name and warns at the second (STA-1140).
  suppress_message STA 1140
  foreach corner $corners {
    foreach library [cell_libraries $corner] {
      read_liberty -corner $corner $library
    }
    foreach name $macros {
      read_liberty -corner $corner [macro_library $name typical]
    }
    foreach name $blocks {
      read_liberty -corner $corner [block_library $name $corner]
    }
  }
}

proc read_database {file {corners {slow fast}}} {
  global min_layer max_layer clock_min_layer
  read_db $file
  read_libraries $corners
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
}

# The mode's constraints with the kit's wire model, clock wires on M5. The flow
# leaves the scan enable free, so that repair buffers its net and sees the shift
# paths into the scan inputs beside the functional ones; reports and sign-off
# hold it as each mode says. The enable itself switches only in shift mode,
# whose 10 ns period sign-off judges, so its own setup is left out here, where it
# would take the core period.
proc read_constraints {mode {scan_enable_free 1}} {
  global platform sdc_files scan_enable
  read_sdc [dict get $sdc_files $mode]
  if {$scan_enable_free} {
    unset_case_analysis [get_ports $scan_enable]
    set_false_path -setup -from [get_ports $scan_enable]
  }
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}
