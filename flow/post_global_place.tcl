# After global placement: the buffers on the test control ports, then the spare cells

source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] spares.tcl]
