# Sign-off configuration of release 1.3, the register handshake ECO on release 1.2's database
include = ["signoff/baghlan_bf.limits.toml", "signoff/baghlan_bf.sources.toml", "signoff/baghlan_bf.common.toml", "signoff/baghlan_bf.register.toml"]
design = "designs/baghlan_bf_handshake.json"
patience = 4

# The ECO's timing stage signs off the parasitics of its routed database, by -D odb_stage
[vars]
odb_stage = "6_final"

[files]
synth = "build/baghlan_bf_handshake/1_synth.v"
odb = "build/baghlan_bf_handshake/$odb_stage.odb"
gds = "build/baghlan_bf_handshake/6_final.gds"

# The ECO adds a buffer for the done echo in register_port, the echo synchronizer, the held echo
# and the dropped-request register in control_registers with their gates in free sites, and ties
# the reset of the held access high. Every start cell keeps its place.
[frozen]
start = "build/baghlan_bf_power/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]

# Size of the change, set before the first ECO run: four scan flops, five gates and three tie cells,
# a few hold or slew cells on the touched paths at most, and the nets that gained or lost a pin
# (the 45 held-access reset pins among them) with the router's neighbors.
[[goal]]
figure = "power_mw"
max = 67.0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200
