# Metal revision: changes to release 1.2's final database, in order.
# connect INSTANCE PIN NET moves the pin from its net to NET, which is made
# if it does not exist; disconnect INSTANCE PIN leaves the pin on no net;
# reroute NET routes a net again that has kept its pins.
#
# The metal revision's synthesized netlist forms the new condition as
#   pixel_active[3] <= and2(..., a21oi(nor4(PHASE[7:4]), nor4(PHASE[3:0]), ~ENABLE))
# where the frame snapshot holds PHASE in pixel_config[30:23] and ENABLE in
# pixel_config[31], the two set at reset stored inverted (_000018_, _000019_).
# In release 1.2 the same register takes and2 _102317_ of the candidate
# unit's own term (A) and ENABLE (B, _012534_, inverted from _000019_).
# a21oi(x, y, ~e) is nand2(x, y) and e, so two NOR4, a NAND2 and an AND2 of
# the islands next to the snapshot registers give ENABLE and PHASE not zero,
# which takes ENABLE's place at B.

# PHASE bits 7:4 all zero (bit 7 from the inverter _063742_ on _000018_)
connect spare_037_nor4 A u_cfg_sync.pixel_config[27]
connect spare_037_nor4 B u_cfg_sync.pixel_config[28]
connect spare_037_nor4 C u_cfg_sync.pixel_config[29]
connect spare_037_nor4 D _012533_
connect spare_037_nor4 Y eco_phase_high_zero

# PHASE bits 3:0 all zero
connect spare_032_nor4 A u_cfg_sync.pixel_config[23]
connect spare_032_nor4 B u_cfg_sync.pixel_config[24]
connect spare_032_nor4 C u_cfg_sync.pixel_config[25]
connect spare_032_nor4 D u_cfg_sync.pixel_config[26]
connect spare_032_nor4 Y eco_phase_low_zero

# PHASE other than 0, and ENABLE
connect spare_037_nand2 A eco_phase_high_zero
connect spare_037_nand2 B eco_phase_low_zero
connect spare_037_nand2 Y eco_phase_nonzero
connect spare_037_and2 A eco_phase_nonzero
connect spare_037_and2 B _012534_
connect spare_037_and2 X eco_frame_enabled
connect _102317_ B eco_frame_enabled

# a Metal2 wire over spare_037_and2 shuts in its output pin
reroute u_cand.pixel_column[5]

# ID bits 1:0 from 01 to 10: the two tie cells trade nets
disconnect u_regs.id_bit[1].u_tie.g_tie.u_cell L_LO
connect u_regs.id_bit[0].u_tie.g_tie.u_cell L_HI _011121_
connect u_regs.id_bit[1].u_tie.g_tie.u_cell L_LO _011092_
