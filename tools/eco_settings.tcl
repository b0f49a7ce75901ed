# Router settings for the timing ECO

# Close the last near misses on the routed database, where area is no
# longer short (RSZ-9933 advises 10 to 30)
set_opt_config -area_per_period 20
