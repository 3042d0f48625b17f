# ============================================================================
# asw.toml -- sign-off configuration of the asw block
# ============================================================================

include = "signoff/asw.limits.toml"
design  = "design.json"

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
