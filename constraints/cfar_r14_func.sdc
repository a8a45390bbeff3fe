# Release 1.4: release 1.3's functional constraints and the exception of the bus reset's path to hreadyout.
source constraints/cfar_func.sdc
source constraints/cfar_bus_reset.sdc
