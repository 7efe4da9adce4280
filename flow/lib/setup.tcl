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
  foreach corner $corners {
    foreach library [cell_libraries $corner] {
      read_liberty -corner $corner $library
    }
    foreach name $macros {
      read_liberty -corner $corner [macro_library $name $corner]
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

# the mode's constraints with the kit's wire model, clock wires on M5
proc read_constraints {mode} {
  global platform sdc_files
  read_sdc [dict get $sdc_files $mode]
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}
