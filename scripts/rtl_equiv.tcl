# ============================================================================
# rtl_equiv.tcl -- sequential equivalence of two RTL trees at their defaults
# ============================================================================

yosys -import

# Each side's files, macro stubs first, come from the environment
foreach side {base head} {
  read_slang -D SYNTHESIS --ignore-assertions --top asw {*}$::env(EQUIV_[string toupper $side]_FILES)
  hierarchy -check -top asw
  yosys proc
  flatten
  opt_clean -purge
  memory_collect
  memory_map
  opt -purge

  # The clock gates' latches become flops of the same function on both sides
  async2sync

  # Macro pins become ports: their inputs are compared, their read data is
  # an input common to both sides
  set macros "t:fakeram_256x64 t:fakeregfile_128x64"
  expose {*}$macros %x:+\[ce_in,we_in,addr_in,wd_in,ren_in,raddr_in,wen_in,waddr_in,wdata_in,wmask_in\] {*}$macros %d
  expose -cut {*}$macros %x:+\[rd_out,rdata_out\] {*}$macros %d
  delete {*}$macros
  opt_clean

  yosys rename asw asw_$side
  design -stash $side
}

# Registers and ports are paired by name
design -copy-from base -as gold asw_base
design -copy-from head -as gate asw_head
equiv_make gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple
equiv_induct
equiv_status -assert
