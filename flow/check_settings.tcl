# FLOORPLAN AND SCAN CHECK
# Targets that the floorplan check holds the placed and final layouts to, beyond the flow settings. A level with
# targets of its own sets them in a file of its own, read after this one.
set outline L                          ;# L or rectangle
set line_buffer_count 6
set column_count 8
set inner_pin_reach 30.0               ;# um east of the inner corner
set signal_top_layer M7
set supply_layers {M8 M9}
set scan_enable_fanout 64              ;# pins before the buffer tree
set chain_balance 0.10                 ;# longest balanced chain over the shortest
set fabric_chain_takes_core 0
