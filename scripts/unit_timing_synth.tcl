# ============================================================================
# unit_timing_synth.tcl : Yosys mapping of one module for unit timing
# ============================================================================

yosys -import

set top       $::env(UNIT_TOP)
set out_dir   $::env(UNIT_OUT)
set period_ps $::env(UNIT_PERIOD_PS)
set logic_libs $::env(UNIT_LOGIC_LIBS)
set flop_lib  $::env(UNIT_FLOP_LIB)
set macro_libs $::env(UNIT_MACRO_LIBS)

# ----------------------------------------------------------------------------
# Cells and macros as black boxes
# ----------------------------------------------------------------------------

foreach lib [concat $logic_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# DFFHQx4 has no scan twin, and the x1p and xp cells are barred as in the
# platform. SDF and ICG cells stay legal because the RTL instantiates gates.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*} {
  lappend dont_use -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

set slang_args [list -D SYNTHESIS --compat=vcs --ignore-assertions --top $top]
foreach assignment $::env(UNIT_PARAMS) {
  lappend slang_args -G $assignment
}
read_slang {*}$slang_args {*}$::env(UNIT_FILES)
setattr -unset init

hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Same operator mapping as the flow: Kogge-Stone carry chains, no full-adder
# extraction, and no ABC pass inside synth so that the single mapping below
# sees the whole cone.
set synth_args [list -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $top -run :fine {*}$synth_args
synth -top $top -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------

techmap -map $::env(FLOW_HOME)/platforms/asap7/yoSys/cells_latch_R.v

dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints

set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(UNIT_ABC_SCRIPT) {*}$liberty_args {*}$dont_use \
  -constr $out_dir/abc.constr -D $period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# ----------------------------------------------------------------------------
# Checks and netlist
# ----------------------------------------------------------------------------

tee -o $out_dir/check.txt check -assert -mapped
set macro_args {}
foreach lib $macro_libs {
  lappend macro_args -liberty $lib
}
tee -o $out_dir/stat.txt stat {*}$liberty_args {*}$macro_args
write_verilog -noattr -nohex -nodec $out_dir/netlist.v
