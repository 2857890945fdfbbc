# Divided clocks at the clk_core pin, read only by the views session that writes the Liberty models

# The model writer relates an arc only to a clock with a port among its pins, and clk_half and
# clk_quarter start at their root muxes inside the block. We define each again with the clk_core
# port added, so that the antenna and beam ports get arcs from clk_core, at the rising edge on which
# the divided clock rises. The block is never timed with this file.
create_generated_clock -name clk_half -add -master_clock clk_core -source [get_ports clk_core] -divide_by 2 \
    [list [get_pins u_clock_reset/u_half_mux/u_cell/X] [get_ports clk_core]]
create_generated_clock -name clk_quarter -add -master_clock clk_core -source [get_ports clk_core] -divide_by 4 \
    [list [get_pins u_clock_reset/u_quarter_mux/u_cell/X] [get_ports clk_core]]

# The copies on the port stop there. Through the core tree they would clock every clk_core register a
# second time.
set_sense -type clock -stop_propagation -clocks [get_clocks {clk_half clk_quarter}] [get_ports clk_core]

# A redefined clock comes back ideal.
set_propagated_clock [get_clocks {clk_half clk_quarter}]
