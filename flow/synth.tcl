# ============================================================================
# synth.tcl  Yosys synthesis of one level to ASAP7 cells
# ============================================================================
yosys -import

set top       $::env(LEVEL)
set lib_dir   $::env(LIB_DIR)
set out       $::env(SYNTH_NETLIST)
set reports   $::env(REPORT_DIR)
set period_ps $::env(CLOCK_PERIOD_PS)
file mkdir $reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Flops come from the LVT sequential library alone. Logic may use every Vt,
# and the placement stage reports the SLVT share against its 35% bar.
set flop_lib  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set logic_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 SIMPLE_%_SS_nldm_211120} {
    lappend logic_libs $lib_dir/asap7sc7p5t_[string map [list % $vt] $group].lib
  }
}
set seq_libs [list $flop_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                             $lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib]

foreach lib [concat $logic_libs $seq_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# DFFHQx4 has no scan twin, so flops must map to DFFHQN*.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* *ASYNC* DFFASRHQN*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# ----------------------------------------------------------------------------
# Read and elaborate
# ----------------------------------------------------------------------------
set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
foreach param $::env(SYNTH_PARAMS) {
  lappend slang_args -G $param
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SYNTH_STUBS) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Arrays become plain registers, one per element, before memory_share can
# pack neighbouring elements into wide words. The registers then keep the
# element names that the RTL gives them.
yosys proc
memory_collect
memory_map

# The partition keeps its own METRIC_POS. The top's netlist names it with no
# parameter, which OpenSTA can link against the partition's views.
foreach module $::env(SYNTH_BLACKBOXES) {
  setparam -unset METRIC_POS t:$module
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
synth -top $top -flatten -run :fine
synth -top $top -flatten -noabc -run fine:check \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# Register names survive as bit names of their own variables. The Tcl
# builtin rename shadows the Yosys command.
splitnets
yosys rename -wire -suffix _reg {t:$_*FF*}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

set constraints $::env(BUILD_DIR)/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle

# ABC's own delay script with a 1 GHz target. No full-adder map: the FAx1
# and HAxp5 cells are slow in carry chains.
set abc_libs {}
foreach lib $logic_libs {
  lappend abc_libs -liberty $lib
}
abc -D $period_ps {*}$abc_libs {*}$dont_use_args -constr $constraints

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
check -assert -mapped
set stat_libs {}
foreach lib [concat $logic_libs $seq_libs] {
  lappend stat_libs -liberty $lib
}
tee -q -o $reports/synth_stat.txt stat {*}$stat_libs

proc count_cells {pattern} {
  set listed [string trim [tee -q -s result.string select -list {*}$pattern]]
  if {$listed eq ""} {
    return 0
  }
  return [llength [split $listed "\n"]]
}
set cells [count_cells t:*_ASAP7_75t_*]
set slvt  [count_cells t:*_ASAP7_75t_SL]
set flops [count_cells {t:DFF* t:SDF*}]
set handle [open $reports/synth_vt.txt w]
puts $handle [format "%-10s %8d" cells $cells]
puts $handle [format "%-10s %8d" flops $flops]
puts $handle [format "%-10s %8d  %5.1f%%" slvt $slvt [expr {100.0 * $slvt / $cells}]]
close $handle

write_verilog -noattr -noexpr -nohex -nodec $out
