# Revision 04 by wiring alone: each read leg takes the other tie cell of its bit's pair.
# reconnect INSTANCE PIN DRIVER_INSTANCE DRIVER_PIN
reconnect u_regfile.u_revision.leg0 B1 u_regfile.u_revision.bit0_low L
reconnect u_regfile.u_revision.leg1 B1 u_regfile.u_revision.bit1_low L
reconnect u_regfile.u_revision.leg2 B1 u_regfile.u_revision.bit2_high H
