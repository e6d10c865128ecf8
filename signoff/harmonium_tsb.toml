# ----------------------------------------------------------------------------
# harmonium_tsb.toml    Sign-off configuration of the bridge
# ----------------------------------------------------------------------------

include = ["signoff/harmonium_tsb.limits.toml", "signoff/harmonium_tsb.common.toml"]
design  = "design.json"

# The layout folder may be named on the command line (-D layout=DIR) to judge
# a copy of an earlier layout while the flow writes a new one.
[vars]
layout = "build/pnr"

[files]
synth = "build/syn/harmonium_tsb.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

