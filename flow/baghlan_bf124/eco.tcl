# baghlan_bf124 ECO settings

# A hold miss that repair_timing leaves gets one of these at its pin if its setup slack is at
# least eco_delay_setup.
set eco_delay_cell sg13g2_dlygate4sd1_1
set eco_delay_setup 0.5

# Setup is repaired on the extracted wires to this margin, at the slow corner alone
set eco_setup_margin 0.03

# Hold is repaired this far past zero on the extracted wires. The extraction is nominal, and
# sign-off's fast corner takes minimum RC, so hold keeps a small margin there too.
set eco_hold_margin 0.03

# Slew and capacitance are repaired this far inside their limits, in percent. The ECO reads the
# nominal extraction, while sign-off's slow corner takes maximum RC: the closing run's worst slew
# pin (u_cal_table A_DIN[5]) read 0.564 ns in the ECO and 0.626 ns at sign-off, 11% more, so a 5%
# margin let it through. 15% covers that scale with room for the nets the route step moves.
set eco_slew_margin 15
set eco_cap_margin 15

# Every SRAM output allows 0.064 pF in the kit's Liberty. repair_design adds no buffer on a net that
# a macro drives, and the buf_8 leaves' run read u_transpose1 B_DOUT[21] at 66.2 fF at sign-off
# (60.0 fF nominal in the ECO, over the margined 54.4 fF). A net over the margined limit gets this
# buffer at its pin.
set eco_macro_cap_limit 0.064
set eco_macro_buffer sg13g2_buf_4
