# Sign-off configuration of release 1.1, the resynchronization ECO on release 1.0's database
include = ["signoff/baghlan_bf.limits.toml", "signoff/baghlan_bf.sources.toml", "signoff/baghlan_bf.common.toml", "signoff/baghlan_bf.register_1_0.toml"]
design = "designs/baghlan_bf_resync.json"
patience = 4

# The ECO's timing stage signs off the parasitics of its routed database, by -D odb_stage
[vars]
odb_stage = "6_final"

[files]
synth = "build/baghlan_bf_resync/1_synth.v"
odb = "build/baghlan_bf_resync/$odb_stage.odb"
gds = "build/baghlan_bf_resync/6_final.gds"

# The ECO adds the restart gates of u_clock_reset in free sites and removes the clk_core tree's
# delay buffers that drive nothing. Every other cell keeps its place.
[frozen]
start = "build/baghlan_bf/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
    "delaybuf_11_clk_core",
    "delaybuf_12_clk_core",
    "delaybuf_13_clk_core",
    "delaybuf_14_clk_core",
    "delaybuf_15_clk_core",
    "delaybuf_16_clk_core",
    "delaybuf_17_clk_core",
    "delaybuf_18_clk_core",
    "delaybuf_19_clk_core",
    "delaybuf_20_clk_core",
    "delaybuf_21_clk_core",
    "delaybuf_42_clk_core",
    "u_image_bank0/delaybuf_22_clk_core",
]
reason = "clk_core delay buffers that drive no sink in release 1.0, removed with the chain that fed only them"

# Size of the change, set before the run: eleven restart gates, a few hold or slew cells on the
# touched paths at most, the thirteen dead delay buffers, and the nets that gained or lost a pin
# with the router's neighbors.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 13

[[goal]]
figure = "nets_rerouted"
max = 120
