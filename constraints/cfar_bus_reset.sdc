# AHB-LITE RESET TO HREADYOUT
# ahb_hresetn forces ahb_hreadyout high through one gate. Its assertion has no clock, so the path has no hclk
# cycle to meet. At its release the data-phase flops behind the port were cleared at the hclk edges while the
# reset was low (assertion ready_at_reset_release in cfar_regs), so hreadyout is high on both inputs of the gate
# and does not change. The pair is therefore not timed against the bus budgets, which stay on every other path.
set_false_path -from [get_ports ahb_hresetn] -to [get_ports ahb_hreadyout]
