# Sign-off configuration of release 1.4, the SRAM spacing and antenna ECO on release 1.3's database
include = ["signoff/baghlan_bf.limits.toml", "signoff/baghlan_bf.sources.toml", "signoff/baghlan_bf.common.toml", "signoff/baghlan_bf.register.toml"]
design = "designs/baghlan_bf_handshake.json"
patience = 4

# The ECO's timing stage signs off the parasitics of its routed database, by -D odb_stage
[vars]
odb_stage = "6_final"

[files]
synth = "build/baghlan_bf_handshake/1_synth.v"
odb = "build/baghlan_bf_sram/$odb_stage.odb"
gds = "build/baghlan_bf_sram/6_final.gds"

# The logic is release 1.3's. The two image banks of row 3 move 0.68 um south, and diodes and pin
# buffers go in free sites. Every other start cell keeps its place.
[frozen]
start = "build/baghlan_bf_handshake/6_final.odb"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline", "placement"]
except = ["u_image_bank0/u_macro", "u_image_bank1/u_macro"]
reason = "the image banks of row 3 move south, away from the transposes of row 2, so that the SRAMs' NWell and Metal2 shapes at the facing edges keep NW.b and M2.b"

# Size of the change, set before the first ECO run on release 1.3's database. Moved: the two image
# banks. Added: 524 diodes, one for each SRAM that a driven net enters, and up to 36 buffers at SRAM
# pins, delay cells for hold and diodes from antenna repair. Rerouted: the 738 nets on the moved
# banks' pins and the diodes' nets, 1,120 in all, and the router's neighbors.
[[goal]]
figure = "power_mw"
max = 67.0

[[goal]]
figure = "cells_moved"
max = 2

[[goal]]
figure = "cells_added"
max = 560

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000
