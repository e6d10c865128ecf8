# ----------------------------------------------------------------------------
# harmonium_tsb_load.toml    Power of a layout on another bench workload
# ----------------------------------------------------------------------------

# The main configuration with the power check's workload named on the command
# line, for the measurements of doc/measurement.rst (make measure-power-idle,
# measure-power-partial). Run with --only power:
#
#   signoff run signoff/harmonium_tsb_load.toml --only power --out DIR \
#     -D layout=LAYOUT_DIR -D load=idle -D workload=test=sync
#
# The workload is an entry of design.json's bench.plusargs, by its run name.
# --only power reads the layout folder's final.def, not files.synth.
include = "signoff/harmonium_tsb.toml"
name    = "harmonium_tsb-$load"

[vars]
load     = "full"
workload = "test=workload,back_to_back,back_to_back_four,residue_wait,read_again"

[power]
workload = "$workload"
