# ============================================================================
# synth.tcl -- yosys synthesis of the asw block
# ============================================================================

yosys -import
source flow/config.tcl

set out_dir $build_dir/synth
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set libs [cell_libs $synth_corner]
foreach lib [concat $libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Register arrays become one register a word before the generic pass, and
# state machines keep their encoding, so that registers keep the names and
# the bits that they have in the RTL
yosys proc
yosys memory_collect
yosys memory_map
opt_clean

# ABC maps later against the Liberty files, so the generic pass skips it.
# Carry chains get a Kogge-Stone prefix tree in place of the ripple default.
synth -top $design -noabc -nofsm -extra-map +/choices/kogge-stone.v

# Registers are named after the signal that they hold in their own unit,
# before flattening, so that timing reports and the equivalence check find
# them under that unit
splitnets
yosys rename -wire t:*DFF*
flatten
opt -purge

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

set seq_lib [lsearch -inline -glob $libs *SEQ_[dict get $vt_names [lindex $vt_suffixes 0]]_*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $abc_driver_cell"
puts $channel "set_load $abc_load_ff"
close $channel

set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}

# Mapping alone: buffering and sizing are left to the repair after global
# placement, which builds the trees of high-fanout nets from real positions
set abc_script [join [list strash "&get -n" "&fraig -x" "&put" scorr dc2 dretime strash \
  "&get -n" "&dch -f" "&nf -D $clock_period_ps" "&put"] ";"]

setundef -zero
abc -script "+[string map {" " ,} $abc_script]" -D $clock_period_ps \
  -constr $constraint_file {*}$liberty_args {*}$dont_use_args

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$pass_buffer_cell
check -assert -mapped

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $out_dir/synth_stat.rpt stat {*}$liberty_args
tee -o $out_dir/synth_check.rpt check
write_verilog -noattr -noexpr -nohex -nodec $out_dir/${design}_synth.v
