# Register handshake crossings of releases 1.0 to 1.2
# Request and done are levels through two-stage synchronizers, and the address, write data and
# read data are held while the handshake is open. Across a reset of one side these releases do not
# hold them (release notes, release 1.3).

[[crossing]]
scheme = "synchroniser"
from = ["u_control_registers.access_done", "u_register_port.access_request"]
reason = "request and done levels of the register handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.access_address", "u_register_port.access_write", "u_register_port.access_write_data"]
reason = "held on clk_reg from the request until the done level returns, except that reg_rst_n clears them while the core may still start; the core takes them behind u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_control_registers.access_read_data"]
to = ["u_register_port.reg_rdata"]
reason = "held on clk_core while the done level is high, except after rst_n, when the core can rewrite it while the port still takes a done level from before the reset; the port takes it behind u_done_sync"
