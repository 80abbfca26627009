# ============================================================================
# synth.tcl : Yosys synthesis to ASAP7 cells
# ============================================================================

yosys -import
source flow/platform.tcl
source flow/$::env(FLOW_LEVEL)/config.tcl
set out_dir $::env(FLOW_OUT)/synth
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries and sources
# ----------------------------------------------------------------------------
foreach lib $liberty(ss) {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}
foreach macro $macro_names {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $library_dir/$macro.lib
}

# Hardened partitions enter the top as black boxes, read for their ports only.
foreach file $::env(FLOW_RTL) {
  if {[file rootname [file tail $file]] in $black_boxes} {
    read_verilog -lib -I rtl $file
  } else {
    read_verilog -defer -I rtl $file
  }
}
hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# Units named in keep_modules keep their own netlist, so that ABC maps each
# datapath on its own; the wrappers are flattened.
foreach module $keep_modules {
  setattr -mod -set keep_hierarchy 1 $module
}
synth -top $design -flatten -booth -run :fine
synth -top $design -run fine:check -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Flops take the name of the register that they hold, for the timing reports.
yosys rename -wire -suffix _reg {t:$_*DFF*}

# ----------------------------------------------------------------------------
# Flops and logic mapping
# ----------------------------------------------------------------------------
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex $liberty(ss) 0] {*}$dont_use_args
opt

set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle

set liberty_args {}
foreach lib $liberty(ss) {
  lappend liberty_args -liberty $lib
}
abc -D $synth_period_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
# The timer's netlist reader takes no parameters on a black-box instance.
foreach module $black_boxes {
  setparam -unset CHANNELS t:$module
}

tee -o $out_dir/check.txt check -assert -mapped
tee -o $out_dir/stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/netlist.v
