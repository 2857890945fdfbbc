# Sign-off settings that release 1.0 and the release 1.1 ECO share: modes, macros, scan, crossings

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
# The register handshake: request and done are levels through two-stage synchronizers, and the
# address, write data and read data are held while the handshake is open.
[[crossing]]
scheme = "synchroniser"
from = ["u_control_registers.access_done", "u_register_port.access_request"]
reason = "request and done levels of the register handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.access_address", "u_register_port.access_write", "u_register_port.access_write_data"]
reason = "held on clk_reg from the request until the done level returns; the core takes them behind u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_control_registers.access_read_data"]
to = ["u_register_port.reg_rdata"]
reason = "held on clk_core while the done level is high; the port takes it behind u_done_sync"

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
