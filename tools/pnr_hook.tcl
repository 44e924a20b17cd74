# SIGN-OFF AIM
# Sign-off times the kit's tables on one extraction, with the derates of the constraints and no crosstalk. The
# router's default aim adds 15% on late data in a design with clock gates, and delays from switching neighbours,
# which that reading never sees, so setup read 94 to 118 ps worse and hold repair padded ends that met. These
# factors make every step and report read the tables alone.
set_signoff_aim -share 1 -early 1 -coupling 1 -stacks 0 -pins 0 -ports 0

# Under any aim the router leaves ports with a given delay and driver unbuffered, and sign-off asks for a
# buffer at each port that switches.
set_opt_config -keep_port_buffers 1
