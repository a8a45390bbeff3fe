# FLOORPLAN AND SCAN CHECK
# The rectangle keeps the notch clearances from its east edge, where the clustering block abuts.
set outline rectangle
set column_count 4

# The outline was sized from the first synthesis of the one-lane RTL, so the check holds the synthesized netlist
# to that utilization. A core of whole rows and sites lands within start_rounding of it.
set start_utilization 0.62
set start_rounding 0.001

# The eighth chain takes the core flops left over ahead of its fabric ones, so all eight chains are balanced.
set fabric_chain_takes_core 1
