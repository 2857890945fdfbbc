# Sign-off configuration of release 2.2, the SRAM spacing and antenna ECO on release 2.1's database
include = ["signoff/baghlan_bf124.limits.toml", "signoff/baghlan_bf124.sources.toml", "signoff/baghlan_bf.common.toml", "signoff/baghlan_bf.register.toml"]
design = "designs/baghlan_bf124.json"
patience = 4

# The ECO's timing stages sign off the parasitics of their routed databases, by -D odb_stage
[vars]
odb_stage = "6_final"

[files]
synth = "build/baghlan_bf124/1_synth.v"
odb = "build/baghlan_bf124_sram/$odb_stage.odb"
gds = "build/baghlan_bf124_sram/6_final.gds"

# The logic is release 2.1's. The two image banks of row 3 move 0.68 um south, and diodes, pin
# buffers and delay cells go in free sites. Every other start cell keeps its place.
[frozen]
start = "build/baghlan_bf124/6_final.odb"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline", "placement"]
except = ["u_image_bank0/u_macro", "u_image_bank1/u_macro"]
reason = "the image banks of row 3 move south, away from the transposes of row 2, so that the SRAMs' NWell and Metal2 shapes at the facing edges keep NW.b and M2.b"

# Size of the change, set before the first ECO run on release 2.1's database. Moved: the two image
# banks. Added: 513 diodes, one for each SRAM that a driven net enters, up to 36 buffers at SRAM
# pins, and up to 20 delay cells for hold and diodes from antenna repair. Rerouted: the nets on the
# moved banks' pins and the diodes' nets, and the router's neighbors.
[[goal]]
figure = "power_mw"
max = 71.5

[[goal]]
figure = "cells_moved"
max = 2

[[goal]]
figure = "cells_added"
max = 570

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000
