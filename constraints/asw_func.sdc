# ============================================================================
# asw_func.sdc -- functional mode constraints of asw
# ============================================================================

# Units: ps and fF, as in the ASAP7 Liberty files

set core_period 841.75
set lite_period [expr {2 * $core_period}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period $core_period [get_ports clk]

# lite_clk is the controller's divide-by-two of clk and enters on a port of
# its own, with no path from clk inside the block. It is declared on that
# port with twice the period, in phase with clk.
create_clock -name lite_clk -period $lite_period [get_ports lite_clk]

set_clock_uncertainty -setup 25 [get_clocks {clk lite_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk lite_clk}]

# lite_clk rises 0 to 150 ps after clk at the pins. The lag moves the whole
# lite_clk domain, the controller's AXI4-Lite side included, so it matters
# only where the two clocks meet. It is carried there as uncertainty between
# the clocks: a lag of 150 ps shortens lite_clk to clk setup and lengthens
# clk to lite_clk hold, and no lag is the other two cases. A source latency
# range on lite_clk would also set the early and late ends of that window
# against each other on every lite_clk path and port, which no chip sees.
set lite_lag 150
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks lite_clk] -setup 25
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks lite_clk] -hold  [expr {8 + $lite_lag}]
set_clock_uncertainty -from [get_clocks lite_clk] -to [get_clocks clk] -setup [expr {25 + $lite_lag}]
set_clock_uncertainty -from [get_clocks lite_clk] -to [get_clocks clk] -hold  8

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is timed in its own mode
set_case_analysis 0 [get_ports scan_en]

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

proc port_budget {clock period share ports} {
  set inputs  [get_ports $ports -filter "direction == input"]
  set outputs [get_ports $ports -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay  {*}$clock -max [expr {$share * $period}] $inputs
    set_input_delay  {*}$clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max [expr {$share * $period}] $outputs
    set_output_delay {*}$clock -min 0 $outputs
  }
}

# AXI4 read and write masters, 40% of the core period
port_budget $core_clock $core_period 0.40 {m_axi_rd_* m_axi_wr_*}

# AXI4-Lite slave and its interrupt, 50% of the lite_clk period
port_budget $lite_clock $lite_period 0.50 {s_axil_* irq}

# Field-time strobe, 35% of the core period
port_budget $core_clock $core_period 0.35 field_strobe

# Resets, 25% of their own clock
port_budget $core_clock $core_period 0.25 rst_n
port_budget $lite_clock $lite_period 0.25 lite_rst_n

# Scan data carries no function here but keeps a budget of a quarter period
port_budget $core_clock $core_period 0.25 {scan_in* scan_out*}
