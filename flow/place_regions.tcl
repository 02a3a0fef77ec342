# PLACEMENT REGIONS
# SRAM read registers beside the macros' outputs, and port registers beside
# the partition pins
source $::env(READ_REGISTERS_TCL)
source $::env(PORT_REGISTERS_TCL)
