# Every step and report of the router aims at sign-off's reading of the timing tables.
set_signoff_aim

# Under that aim the router leaves ports with a given delay and driver unbuffered, and sign-off asks for a
# buffer at each port that switches.
set_opt_config -keep_port_buffers 1
