# Sign-off configuration of release 1.2, the power ECO on release 1.1's database
include = ["signoff/baghlan_bf.limits.toml", "signoff/baghlan_bf.sources.toml", "signoff/baghlan_bf.common.toml", "signoff/baghlan_bf.register_1_0.toml"]
design = "designs/baghlan_bf_resync.json"
patience = 4

# The ECO's stages sign off the parasitics of their own databases, by -D odb_stage
[vars]
odb_stage = "6_final"

[files]
synth = "build/baghlan_bf_resync/1_synth.v"
odb = "build/baghlan_bf_power/$odb_stage.odb"
gds = "build/baghlan_bf_power/6_final.gds"

# Only sizes change, and delay cells where hold needs one. No cell moves, and two buffers go.
[frozen]
start = "build/baghlan_bf_resync/6_final.odb"
keep = ["logic", "pins", "pin_order", "outline", "placement"]
except = ["hold24687", "u_clock_reset/u_reg_mux/reg_test_delay_1123865"]
reason = "the hold buffer on scan_in[7] and the last stage of the reg tree's test_clk delay chain, removed so that the scan_in[7] path keeps release 1.1's functional setup and its shift-mode hold after the smaller clk_core leaves"

# Goals, set before the first ECO run from the breakdown of release 1.1 (run record "Power
# breakdown of release 1.1, 2026-12-26"). Power: 72.04 mW less the 6.5 mW that the leaf sizes
# took off in that breakdown's estimate, with 1.5 mW left for the routed wires and the new workload
# simulation. Resized: the 896 candidate leaves at most. Added: delay cells for a few hold
# endpoints and antenna diodes. Removed: the hold buffer on scan_in[7] and one test_clk delay
# stage, both added after the first attempts (run record "Release 1.2 power ECO, 2026-12-26"). Rerouted: each resized leaf's two nets, about 1,000, and as many neighbors again.
[[goal]]
figure = "power_mw"
max = 67.0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 896

[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "nets_rerouted"
max = 2000
