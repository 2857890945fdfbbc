# Sign-off configuration of the 124-beam derivative, flat
include = ["signoff/baghlan_bf124.limits.toml", "signoff/baghlan_bf124.sources.toml", "signoff/baghlan_bf.common.toml", "signoff/baghlan_bf.register.toml"]
design = "designs/baghlan_bf124.json"
patience = 4

# The closing stage signs off the parasitics of the ECO rounds' database, by -D odb_stage
[vars]
odb_stage = "6_final"

[files]
synth = "build/baghlan_bf124/1_synth.v"
odb = "build/baghlan_bf124/$odb_stage.odb"
gds = "build/baghlan_bf124/6_final.gds"

# Power goal from release 1.2's breakdown with the beam-path units scaled by 124/96 and the 448 new
# output buffer registers added, with 2.0 mW for the new layout and the derivative's own workload
# (run record "Power goal of the 124-beam derivative, 2026-12-26"). Set at 74.5 mW before the first
# full run, it was lowered to 71.5 mW before that run's sign-off, once the design review (R124-3)
# found that the derivative's workload lasts 561 core cycles an image, not release 1.2's 520, which
# dilutes every activity term: 69.33 mW in sign-off's terms.
[[goal]]
figure = "power_mw"
max = 71.5

