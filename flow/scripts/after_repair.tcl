# Clean-up after a repair step

# Return flops and clock gates to LVT, then connect the supplies of the cells
# that the step added (port and repair buffers), so that every saved database
# has them on their nets.
source [file join [file dirname [info script]] hold_lvt.tcl]
global_connect
