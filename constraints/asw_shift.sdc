# ============================================================================
# asw_shift.sdc -- scan shift mode constraints of asw
# ============================================================================

# Units: ps and fF, as in the ASAP7 Liberty files

set shift_period 10000

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clock ports at 100 MHz in phase, so the two clocks
# are timed together and the lockup latches carry the chain crossings.
create_clock -name clk      -period $shift_period [get_ports clk]
create_clock -name lite_clk -period $shift_period [get_ports lite_clk]

set_clock_uncertainty -setup 25 [get_clocks {clk lite_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk lite_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every scan flop takes its scan input, and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drive, load and variation
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their delays carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Delays count from the mean clock arrival at the block's registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set lite_clock [at_mean_arrival lite_clk]

proc port_budget {clock share ports} {
  global shift_period
  set inputs  [get_ports $ports -filter "direction == input"]
  set outputs [get_ports $ports -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay  {*}$clock -max [expr {$share * $shift_period}] $inputs
    set_input_delay  {*}$clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max [expr {$share * $shift_period}] $outputs
    set_output_delay {*}$clock -min 0 $outputs
  }
}

# Scan chain ports
port_budget $core_clock 0.25 {scan_in* scan_out*}

# Functional ports, which the tester holds during shift
port_budget $core_clock 0.25 {m_axi_rd_* m_axi_wr_* field_strobe rst_n}
port_budget $lite_clock 0.25 {s_axil_* irq lite_rst_n}
