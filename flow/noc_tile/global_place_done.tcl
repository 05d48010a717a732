# after global placement: scan chains by location, then the port buffers to their pins
source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/../port_buffers.tcl
