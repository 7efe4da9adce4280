set platform $::env(FLOW_HOME)/platforms/asap7

# threshold flavours, the first gives the flops and the clock tree
set vt_flavours {L R SL}
set vt_libraries {LVT RVT SLVT}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $vt_flavours {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# slow SS 0.63 V 100 C, fast FF 0.77 V 0 C, typical TT
set corner_code [dict create slow SS fast FF typical TT]

proc cell_libraries {corner} {
  global platform vt_libraries corner_code
  set code [dict get $corner_code $corner]
  set files {}
  foreach vt $vt_libraries {
    lappend files $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    lappend files $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    lappend files $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    lappend files $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  return $files
}

proc sequential_library {corner} {
  global platform vt_libraries corner_code
  set code [dict get $corner_code $corner]
  return $platform/lib/NLDM/asap7sc7p5t_SEQ_[lindex $vt_libraries 0]_${code}_nldm_220123.lib
}

# the kit's SRAMs have one typical view, used at every corner
proc macro_library {name corner} {
  global platform
  return $platform/lib/NLDM/$name.lib
}

proc macro_lef {name} {
  global platform
  return $platform/lef/$name.lef
}

# congestion relief and no scan flops or clock gates from synthesis
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# views of a hardened block, written by its own flow beside this level's
proc block_library {name corner} {
  return [file dirname $::env(OUT)]/$name/${name}_$corner.lib
}

proc block_lef {name} {
  return [file dirname $::env(OUT)]/$name/$name.lef
}
