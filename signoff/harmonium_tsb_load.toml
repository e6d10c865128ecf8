include = "signoff/harmonium_tsb.toml"
name    = "harmonium_tsb-$load"

[vars]
load     = "idle"
workload = "test=sync"

[power]
workload = "$workload"
