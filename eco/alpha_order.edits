# Release 1.3 on the routed layout of release 1.2: ERROR bit 6 ALPHA_ORDER, revision 04 and three hold links.
# reconnect INSTANCE PIN DRIVER_INSTANCE DRIVER_PIN moves an input pin onto the net of an output pin.
# register RTL_REGISTER INSTANCE names the spare flop that builds a register of the RTL, for the stage's check.
#
# Base nets that the fix reads
#   _105196_/Y          accepted write of ALPHA (W)
#   u_apb.req_address[2], [3] QN, _068913_/Y, _068914_/Y    limb bits, both polarities
#   rebuffer2117/Y      core reset, active high
#   _105139_/Y          accepted write of ERROR
#   _069053_/Y          write data bit 6
#   eco11_229/Y         address is not 0x00C, bits 11:2
#   u_apb.req_address[0], [1] QN     low address bits, inverted
#   u_regfile.u_revision.select_high_gate/Y    request taken, a read, address bits 11:10 zero
#   eco11_254/Y         base cone of rsp_read_data[6], which read bit 6 of ERROR as 0

# STAGING OF LIMB 0 (cluster c30)
# S0' = core & (W0 ? !limb[0] : S0), with W0 = W & !limb[1]
register u_regfile.alpha_low_staged spare_c30_flop0
reconnect spare_c30_nand2 A _105196_ Y
reconnect spare_c30_nand2 B u_apb.req_address[3]$_DFFE_PP_ QN
reconnect spare_c30_inv0 A spare_c30_nand2 Y
reconnect spare_c30_inv1 A spare_c30_flop0 QN
reconnect spare_c30_oai22 A1 spare_c30_nand2 Y
reconnect spare_c30_oai22 A2 u_apb.req_address[2]$_DFFE_PP_ QN
reconnect spare_c30_oai22 B1 spare_c30_inv0 Y
reconnect spare_c30_oai22 B2 spare_c30_inv1 Y
reconnect spare_c30_nor2 A rebuffer2117 Y
reconnect spare_c30_nor2 B spare_c30_oai22 Y
reconnect spare_c30_flop0 D spare_c30_nor2 Y

# STAGING OF LIMB 2 (cluster c33)
# S2' = core & (W1 ? !limb[0] : S2), with W1 = W & limb[1]
register u_regfile.alpha_high_staged spare_c33_flop0
reconnect spare_c33_nand2 A _105196_ Y
reconnect spare_c33_nand2 B _068914_ Y
reconnect spare_c33_inv0 A spare_c33_nand2 Y
reconnect spare_c33_inv1 A spare_c33_flop0 QN
reconnect spare_c33_oai22 A1 spare_c33_nand2 Y
reconnect spare_c33_oai22 A2 u_apb.req_address[2]$_DFFE_PP_ QN
reconnect spare_c33_oai22 B1 spare_c33_inv0 Y
reconnect spare_c33_oai22 B2 spare_c33_inv1 Y
reconnect spare_c33_nor2 A rebuffer2117 Y
reconnect spare_c33_nor2 B spare_c33_oai22 Y
reconnect spare_c33_flop0 D spare_c33_nor2 Y

# FLAG SET TERM (cluster c30)
# Gn = W0 & !S0 | W1 & !S2; the XOR with its tie high inverts
reconnect spare_c30_aoi22 A1 spare_c30_inv0 Y
reconnect spare_c30_aoi22 A2 spare_c30_flop0 QN
reconnect spare_c30_aoi22 B1 spare_c33_inv0 Y
reconnect spare_c30_aoi22 B2 spare_c33_flop0 QN
reconnect spare_c30_xor2 A spare_c30_aoi22 Y
reconnect spare_c30_xor2 B spare_c30_tiehi H

# FLAG (cluster c50)
# F' = core & (F & !(error write & wdata[6]) | limb[0] & Gn); the OAI22 with one side tied high is a NOR
register u_regfile.alpha_order spare_c50_flop0
reconnect spare_c50_inv0 A spare_c50_flop0 QN
reconnect spare_c50_nand2 A _105139_ Y
reconnect spare_c50_nand2 B _069053_ Y
reconnect spare_c50_aoi22 A1 spare_c50_inv0 Y
reconnect spare_c50_aoi22 A2 spare_c50_nand2 Y
reconnect spare_c50_aoi22 B1 _068913_ Y
reconnect spare_c50_aoi22 B2 spare_c30_xor2 Y
reconnect spare_c50_oai22 A1 rebuffer2117 Y
reconnect spare_c50_oai22 A2 spare_c50_aoi22 Y
reconnect spare_c50_oai22 B1 spare_c50_tiehi H
reconnect spare_c50_oai22 B2 spare_c50_tiehi H
reconnect spare_c50_flop0 D spare_c50_oai22 Y

# READ LEG OF ERROR BIT 6 (clusters c50 and c26)
# The flag and address 0x00C are joined beside the flag, and the spare buffer drives the 40 um net south to c26.
# There the leg takes the request, a read and address bits 1:0 zero, and joins the base cone on the A1 side of
# the revision leg, so that the leg still drives D of rsp_read_data[6].
reconnect spare_c50_nor2 A eco11_229 Y
reconnect spare_c50_nor2 B spare_c50_flop0 QN
reconnect spare_c50_buf A spare_c50_nor2 Y
reconnect spare_c26_nand2 A u_apb.req_address[0]$_DFFE_PP_ QN
reconnect spare_c26_nand2 B u_apb.req_address[1]$_DFFE_PP_ QN
reconnect spare_c26_inv0 A u_regfile.u_revision.select_high_gate Y
reconnect spare_c26_nor2 A spare_c26_nand2 Y
reconnect spare_c26_nor2 B spare_c26_inv0 Y
reconnect spare_c26_aoi22 A1 spare_c26_nor2 Y
reconnect spare_c26_aoi22 A2 spare_c50_buf Y
reconnect spare_c26_aoi22 B1 eco11_254 Y
reconnect spare_c26_aoi22 B2 spare_c26_tiehi H
reconnect spare_c26_inv1 A spare_c26_aoi22 Y
reconnect u_regfile.u_revision.leg6 A1 spare_c26_inv1 Y

# REVISION 04
# Each read leg takes the other tie cell of its bit's pair.
reconnect u_regfile.u_revision.leg0 B1 u_regfile.u_revision.bit0_low L
reconnect u_regfile.u_revision.leg1 B1 u_regfile.u_revision.bit1_low L
reconnect u_regfile.u_revision.leg2 B1 u_regfile.u_revision.bit2_high H

# HOLD LINKS
# Scan inputs that sign-off read under 5 ps of hold at FF in release 1.2 take a spare buffer or inverter pair
# into their link.
reconnect spare_c14_buf A u_quotient.g_t[3].value[65]$_DFF_P_ QN
reconnect u_inverter.u_expand.operand_valid[0]$_SDFFE_PP0P_ SI spare_c14_buf Y
reconnect spare_c08_buf A u_inverter.g_multiplier[1].u_multiplier.g_partial[1].held[27]$_DFF_P_ QN
reconnect spare_c08_flop1 SI spare_c08_buf Y
reconnect spare_c14_inv0 A u_inverter.g_destination[0].inverse_held[91]$_DFF_P_ QN
reconnect spare_c14_inv1 A spare_c14_inv0 Y
reconnect u_inverter.u_expand.select_cycle[4]$_SDFFE_PP0P_ SI spare_c14_inv1 Y
