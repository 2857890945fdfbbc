# Register handshake crossings of the mended handshake (release 1.3 and the derivative)
# Request, done and the port's echo of the done level are levels through two-stage synchronizers.
# The held access and the read data change only while the other side cannot take them.

[[crossing]]
scheme = "synchroniser"
from = ["u_control_registers.access_done", "u_register_port.access_request", "u_register_port.u_done_sync.data_out"]
reason = "request and done levels of the register handshake, and the port's synchronized done level back to the core as its done echo, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.access_address", "u_register_port.access_write", "u_register_port.access_write_data"]
reason = "loaded on clk_reg only where a request level rises after the done level was seen low, and kept by reg_rst_n; the core takes them behind u_request_sync at its start edge"

[[crossing]]
scheme = "qualified"
from = ["u_control_registers.access_read_data"]
to = ["u_register_port.reg_rdata"]
reason = "written on clk_core at a start, which needs the done echo (u_done_sync's output) low for two cycles, or at a table reply; the port takes it behind u_done_sync only once the done level of its own access has come through, and from the done level's rise until the echo falls the core writes nothing"
