# Sign-off configuration of baghlan_bf, flat
include = ["signoff/baghlan_bf.limits.toml", "signoff/baghlan_bf.sources.toml", "signoff/baghlan_bf.common.toml", "signoff/baghlan_bf.register_1_0.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/baghlan_bf/1_synth.v"
odb = "build/baghlan_bf/6_final.odb"
gds = "build/baghlan_bf/6_final.gds"
