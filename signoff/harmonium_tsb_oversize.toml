# ----------------------------------------------------------------------------
# harmonium_tsb_oversize.toml    Sign-off of the release 1.1 ECO
# ----------------------------------------------------------------------------

include = ["signoff/harmonium_tsb.limits.toml", "signoff/harmonium_tsb.common.toml",
           "signoff/harmonium_tsb_oversize.frozen.toml"]
name    = "harmonium_tsb-oversize"

# The patched copy of the sources, which make writes under build/eco/src
design  = "eco/design.json"

[vars]
layout = "build/eco/pnr"

[files]
synth = "build/eco/syn/harmonium_tsb.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------------------
# ECO goals
# ----------------------------------------------------------------------------

# The changed cones of the patched synthesis hold 479 cells (473 logic cells
# and 6 flops, build/eco/pnr/cones.rpt). Setup repair on the new wires and
# hold repair of the new scan links may add as many again.
[[goal]]
figure = "cells_added"
max    = 1000

# Nets of the copied cones, of the swept gates and of the repairs
[[goal]]
figure = "nets_rerouted"
max    = 5000
