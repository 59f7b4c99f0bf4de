# Buffer added after extraction

# Put a buffer in front of a register in the last partition copy, on a net that the parasitics do not hold.
set partition [get_full_name [lindex [get_cells * -filter "ref_name == resolver_partition"] end]]
set load [lindex [get_pins $partition/*/D] 0]
set old_net [get_nets -of_objects $load]
make_instance $partition/unextracted_buffer BUFx2_ASAP7_75t_R
make_net $partition/unextracted_net
disconnect_pin $old_net $load
connect_pin $old_net [get_pins $partition/unextracted_buffer/A]
connect_pin [get_nets $partition/unextracted_net] [get_pins $partition/unextracted_buffer/Y]
connect_pin [get_nets $partition/unextracted_net] $load
puts "Buffered [get_full_name $load] through $partition/unextracted_buffer"
