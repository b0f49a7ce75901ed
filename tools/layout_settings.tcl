# Router settings for the top's layout

# Leave out the router's cures against switching neighbours. They buffer
# every lane input and every wire over the lanes for sharper edges, which no
# limit of the specification asks for and which sign-off's timing does not
# model: at global route they put 20,173 buffers on 16,982 nets of the top
# (run top-cells-2).
set_signoff_parts -noise_cures 0
