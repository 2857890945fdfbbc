# Sign-off settings that every release shares: modes, macros, scan, crossings

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan is stitched after placement; the functional mode holds its enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in ahead of the floorplan and chained by location after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

# Static drop with the chip's TopMetal2 straps as the only feed (the integration notes)
[power]
mode = "func"

# Crossings
# The register handshake's crossings are in signoff/baghlan_bf.register_1_0.toml for releases 1.0 to
# 1.2 and in signoff/baghlan_bf.register.toml for the mended handshake.

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "sampled by a two-stage synchronizer on clk_core for assertion and release"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "asserts asynchronously and releases through a two-stage synchronizer on clk_reg"

# In shift mode the divider flops still run on clk_core, but every root mux selects test_clk, so
# nothing that they capture reaches a register until the block returns to functional mode.
[[crossing]]
scheme = "other"
from = ["u_clock_reset.divider_phase", "u_clock_reset.reference_phase", "u_clock_reset.resync_count", "u_clock_reset.system_reset_register_n"]
to = ["u_clock_reset.half_level", "u_clock_reset.quarter_level"]
modes = ["shift"]
reason = "the dividers are bypassed by the root muxes in test mode and their phase is set again by div_sync"
