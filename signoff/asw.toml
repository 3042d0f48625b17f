# ============================================================================
# asw.toml -- sign-off configuration of the asw block
# ============================================================================

include = "signoff/asw.limits.toml"
design  = "design.json"

# lite_clk is clk divided by two outside the block, with a fixed phase
related_clocks = [["clk", "lite_clk"]]

[files]
synth = "build/asw/synth/asw_synth.v"
odb   = "build/asw/final/asw_final.odb"
gds   = "build/asw/final/asw_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/asw_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/asw_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the limits
# ----------------------------------------------------------------------------

[[timing.port]]
name       = "irq"
modes      = ["func"]
output_pct = [0, 50]

[[timing.port]]
name       = "scan_in*"
modes      = ["func", "shift"]
input_pct  = [0, 25]

[[timing.port]]
name       = "scan_out*"
modes      = ["func", "shift"]
output_pct = [0, 25]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 25]
output_pct = [0, 25]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops before placement and chains are stitched after it"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from clk to lite_clk registers"

# ----------------------------------------------------------------------------
# Constant and unread ports
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axi_rd_araddr[0]", "m_axi_rd_araddr[1]", "m_axi_rd_araddr[2]", "m_axi_rd_araddr[3]", "m_axi_rd_araddr[4]",
          "m_axi_wr_awaddr[0]", "m_axi_wr_awaddr[1]", "m_axi_wr_awaddr[2]", "m_axi_wr_awaddr[3]", "m_axi_wr_awaddr[4]",
          "m_axi_rd_arlen[4]", "m_axi_rd_arlen[5]", "m_axi_rd_arlen[6]", "m_axi_rd_arlen[7]",
          "m_axi_wr_awlen[4]", "m_axi_wr_awlen[5]", "m_axi_wr_awlen[6]", "m_axi_wr_awlen[7]"]
reason = "bursts start on 32-byte beats of the 256-bit bus and last at most 16 beats, so the low address bits and the high length bits are always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "every register is a 32-bit word, so the byte address bits below it select nothing"

# ----------------------------------------------------------------------------
# Registers that synthesis replaced by constants
# ----------------------------------------------------------------------------

# read_words[1:0] have no reset and every load writes 1 into them, and
# pair_half_mark counts in twos from a reset value of all ones. Synthesis
# ties these bits to 1, so the RTL's copies have no partner and would
# start free in the comparison, in states that no run reaches.
[[retimed]]
registers = ["u_motion.u_fetch.read_words[0]", "u_motion.u_fetch.read_words[1]",
             "u_motion.u_fetch.pair_half_mark[0]"]
reason    = "constant 1 after reset or after their first load; synthesis ties them to 1"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

[[fault]]
name    = "window_bank_off_south_edge"
build   = "openroad -no_init -exit tests/faults/move_window_bank.tcl"
command = "openroad -python scripts/check_floorplan.py build/asw/place/asw_place.odb"
says    = "is not on the south edge of the core"
needs   = ["build/asw/place/asw_place.odb"]

[[fault]]
name    = "interrupt_without_reset"
build   = "tclsh tests/faults/drop_interrupt_reset.tcl"
command = "python3 scripts/check_reset_x.py"
says    = "unknown after reset: irq"

[[fault]]
name    = "scan_input_open"
build   = "openroad -no_init -exit tests/faults/break_scan_chain.tcl"
command = "python3 scripts/check_scan_shift.py build/asw/place/asw_place.odb"
says    = "is broken because SI of"
needs   = ["build/asw/place/asw_place.odb"]

[[fault]]
name    = "every_cell_slvt"
build   = "openroad -no_init -exit tests/faults/slvt_everywhere.tcl"
command = "python3 scripts/check_final.py --build build/asw --items outline,utilization,slvt_share"
says    = "FINAL CHECK FAIL: slvt_share"
needs   = ["build/asw/final/asw_final.odb", "build/asw/final/asw_final.spef"]

[[fault]]
name    = "placed_die_not_three_to_two"
build   = "openroad -no_init -exit tests/faults/stretch_place_die.tcl"
command = "openroad -python scripts/check_floorplan.py build/asw/place/asw_place.odb"
says    = "aspect 1.4836 against 1.5"
needs   = ["build/asw/place/asw_place.odb"]

[[fault]]
name    = "final_die_not_three_to_two"
build   = "openroad -no_init -exit tests/faults/stretch_final_die.tcl"
command = "python3 scripts/check_final.py --build build/asw --items outline"
says    = "FINAL CHECK FAIL: outline"
needs   = ["build/asw/final/asw_final.odb", "build/asw/final/asw_final.spef"]
