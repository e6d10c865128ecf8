# ----------------------------------------------------------------------------
# harmonium_tsb.toml    Sign-off configuration of the bridge
# ----------------------------------------------------------------------------

include = "signoff/harmonium_tsb.limits.toml"
design  = "design.json"

[files]
synth = "build/syn/harmonium_tsb.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros, with the project's behavioural models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted and stitched in the layout flow"

# ----------------------------------------------------------------------------
# Port drivers and loads, and the scan shift budget
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]
