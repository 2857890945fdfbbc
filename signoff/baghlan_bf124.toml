# Sign-off configuration of the 124-beam derivative, flat
include = ["signoff/baghlan_bf124.limits.toml", "signoff/baghlan_bf.common.toml"]
design = "designs/baghlan_bf124.json"
patience = 4

[files]
synth = "build/baghlan_bf124/1_synth.v"
odb = "build/baghlan_bf124/6_final.odb"
gds = "build/baghlan_bf124/6_final.gds"
