# Port buffers of the slice

source [file join [file dirname [info script]] .. common port_buffers.tcl]

# Keep them through the setup repair after detailed placement, whose buffer
# removal took the one ahead of reg_rst_n's two reset synchronizers and left
# the port on bare register pins.
set_dont_touch [get_cells port_buffer_*]
puts "port_buffers: [llength [get_cells port_buffer_*]] port buffers held"
