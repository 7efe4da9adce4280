yosys -import

source flow/lib/platform.tcl
source flow/$::env(BLOCK)/setup.tcl
set out $::env(OUT)

# kit cells, macros and hardened blocks as black boxes
foreach library [cell_libraries slow] {
  read_liberty -overwrite -setattr liberty_cell -lib $library
}
set blackboxes {}
foreach name $macros {
  read_liberty -overwrite -setattr liberty_cell -lib [macro_library $name slow]
  lappend blackboxes --blackboxed-module $name
}
foreach name $blocks {
  read_liberty -overwrite -setattr liberty_cell -lib [block_library $name slow placed]
  lappend blackboxes --blackboxed-module $name
}

# registers only: the SRAMs are macros, and arrays of registers clocked apart
# by their own clock gates would stay unmapped as memories
read_slang --top $design -D SYNTHESIS --ignore-assertions --no-implicit-memories {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

synth -flatten -top $design -noabc
opt -purge

# registers keep their RTL names for equivalence and scan reports
yosys rename -wire {t:$_*DFF*}

dfflibmap -liberty [sequential_library slow] {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
opt

setundef -zero

# delay-driven mapping at the slow corner, all three flavours
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set liberty_arguments {}
foreach library [cell_libraries slow] {
  lappend liberty_arguments -liberty $library
}
set area_arguments $liberty_arguments
foreach name $macros {
  lappend area_arguments -liberty [macro_library $name slow]
}
foreach name $blocks {
  lappend area_arguments -liberty [block_library $name slow placed]
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_arguments \
  {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]] \
  -constr $out/abc.constr -D $clock_period

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

tee -o $out/1_synth.check check
tee -o $out/1_synth.stat stat {*}$area_arguments
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
