# No repair buffers a net against switching neighbours, since no limit of
# the sign-off asks for it.
set_signoff_parts -noise_cures 0

# Setup repair keeps the buffer behind every input port, which sign-off asks
# for on each port that switches (rst_n lost its own once).
set_opt_config -keep_port_buffers 1
