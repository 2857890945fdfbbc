# Sign-off configuration of the 124-beam derivative, flat
include = ["signoff/baghlan_bf124.limits.toml", "signoff/baghlan_bf124.sources.toml", "signoff/baghlan_bf.common.toml"]
design = "designs/baghlan_bf124.json"
patience = 4

[files]
synth = "build/baghlan_bf124/1_synth.v"
odb = "build/baghlan_bf124/6_final.odb"
gds = "build/baghlan_bf124/6_final.gds"

# Power goal, set before the first full run from release 1.2's breakdown with the beam-path units
# scaled by 124/96 and the 448 new output buffer registers added, 72.04 mW in sign-off's terms, with
# 2.0 mW for the new layout and the derivative's own workload (run record "Power goal of the
# 124-beam derivative, 2026-12-26")
[[goal]]
figure = "power_mw"
max = 74.5
