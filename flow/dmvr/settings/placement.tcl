# dmvr placement settings

# Target density of global placement
set place_density 0.55

# Port buffer, as buffer_ports chooses it
set port_buffer BUFx2_ASAP7_75t_R
