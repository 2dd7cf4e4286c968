# Release 1.4.1, metal revision 1 of the tile: the sticky overflow bit of
# the group status word (the specification, "Spare cells and revision",
# "Release 1.4.1"). Built from spare cells of clusters 7, 8, 12, 13 and 14
# and the flop of cluster 4 on release 1.4's routed tile; every other cell and pin keeps its place
# and net.
#
#   move INSTANCE PIN NET   takes the pin off its net (a spare input off
#                           its tie) and puts it on NET
#   connect INSTANCE PIN NET  puts a pin on no net on NET
# NET is a net, or INSTANCE/PIN for the net on that pin (made if it has
# none). OVF(c,k) below is g_channel[c].u_counters.overflow_pending[k], the
# register that adds channel c's overflows to its counter.

# CLUSTER 7: w7 = !(OVF(1,*) | OVF(3,*))
move spare_7_nor  A  g_channel[1].u_counters.overflow_pending[0]
move spare_7_nor  B  g_channel[1].u_counters.overflow_pending[1]
move spare_7_aoi  A1 g_channel[1].u_counters.overflow_pending[2]
move spare_7_aoi  A2 g_channel[1].u_counters.overflow_pending[2]
move spare_7_aoi  B1 g_channel[3].u_counters.overflow_pending[0]
move spare_7_nand A  spare_7_nor/Y
move spare_7_nand B  spare_7_aoi/Y
move spare_7_mux  A0 g_channel[3].u_counters.overflow_pending[1]
move spare_7_mux  A1 g_channel[3].u_counters.overflow_pending[2]
move spare_7_mux  S  g_channel[3].u_counters.overflow_pending[2]
move spare_7_oai  A1 spare_7_nand/Y
move spare_7_oai  A2 spare_7_mux/X
move spare_7_oai  B1 spare_7_inv_0/Y

# CLUSTER 12: w12 = !(OVF(5,*) | OVF(7,*))
move spare_12_nor  A  g_channel[5].u_counters.overflow_pending[0]
move spare_12_nor  B  g_channel[5].u_counters.overflow_pending[1]
move spare_12_aoi  A1 g_channel[5].u_counters.overflow_pending[2]
move spare_12_aoi  A2 g_channel[5].u_counters.overflow_pending[2]
move spare_12_aoi  B1 g_channel[7].u_counters.overflow_pending[0]
move spare_12_nand A  spare_12_nor/Y
move spare_12_nand B  spare_12_aoi/Y
move spare_12_mux  A0 g_channel[7].u_counters.overflow_pending[1]
move spare_12_mux  A1 g_channel[7].u_counters.overflow_pending[2]
move spare_12_mux  S  g_channel[7].u_counters.overflow_pending[2]
move spare_12_oai  A1 spare_12_nand/Y
move spare_12_oai  A2 spare_12_mux/X
move spare_12_oai  B1 spare_12_inv_0/Y

# CLUSTER 8: W8 = w7 & !(OVF(0,*) | OVF(2,0) | OVF(2,1)); the mux's A0
# stays on its tie-low cell
move spare_8_nor  A  g_channel[0].u_counters.overflow_pending[0]
move spare_8_nor  B  g_channel[0].u_counters.overflow_pending[1]
move spare_8_aoi  A1 g_channel[0].u_counters.overflow_pending[2]
move spare_8_aoi  A2 g_channel[0].u_counters.overflow_pending[2]
move spare_8_aoi  B1 g_channel[2].u_counters.overflow_pending[0]
move spare_8_nand A  spare_8_nor/Y
move spare_8_nand B  spare_8_aoi/Y
move spare_8_oai  A1 spare_8_nand/Y
move spare_8_oai  A2 g_channel[2].u_counters.overflow_pending[1]
move spare_8_oai  B1 spare_8_inv_0/Y
move spare_8_mux  A1 spare_7_oai/Y
move spare_8_mux  S  spare_8_oai/Y

# CLUSTER 13: T13 = !w12 | !W8 | OVF(4,*) | OVF(2,2); the a21oi's B1
# stays on its tie-low cell
move spare_13_nor  A  g_channel[4].u_counters.overflow_pending[0]
move spare_13_nor  B  g_channel[4].u_counters.overflow_pending[1]
move spare_13_oai  A1 g_channel[4].u_counters.overflow_pending[2]
move spare_13_oai  A2 g_channel[2].u_counters.overflow_pending[2]
move spare_13_oai  B1 spare_13_inv_0/Y
move spare_13_aoi  A1 spare_13_nor/Y
move spare_13_aoi  A2 spare_13_oai/Y
move spare_13_nand A  spare_12_oai/Y
move spare_13_nand B  spare_8_mux/X
move spare_13_mux  A0 spare_13_aoi/Y
move spare_13_mux  A1 spare_13_nand/Y
move spare_13_mux  S  spare_13_nand/Y

# CLUSTER 14: the OR of all 24 (T13 | OVF(6,*)), the next state of the
# sticky register and bit 13 of the status word
move spare_14_nor  A  g_channel[6].u_counters.overflow_pending[0]
move spare_14_nor  B  g_channel[6].u_counters.overflow_pending[1]
move spare_14_oai  A1 g_channel[6].u_counters.overflow_pending[2]
move spare_14_oai  A2 spare_13_mux/X
move spare_14_oai  B1 spare_14_inv_0/Y
move spare_14_nand A  spare_14_nor/Y
move spare_14_nand B  spare_14_oai/Y
# Next state: set | (sticky & !clear_sticky). _06375_ is the mode
# registers' clear_sticky decode (cfg_valid_q, cfg_op_q == 2, cfg_data_q[1]),
# which the group control's sticky bits take.
move spare_14_inv_1 A  _06375_
move spare_14_aoi  A1 spare_4_flop/Q
move spare_14_aoi  A2 spare_14_inv_1/Y
move spare_14_aoi  B1 spare_14_nand/Y
move spare_14_xor  A  spare_14_aoi/Y
move spare_14_xor  B  spare_14_inv_0/Y
# The register is cluster 4's flop, the one spare flop whose leaf after the
# tree is a leaf of the tile's gated clock (clknet_leaf_94__00014_), so its
# clock pin stays as it is. Cluster 14's flop sits on a leaf of channel 7's
# counter gate, and every leaf of the gated clock near it drives its limit
# of eight loads. Its reset is the net of the group control's sticky bits.
move spare_4_flop D       spare_14_xor/X
move spare_4_flop RESET_B net8248
# Status word bit 13: the sticky bit when the select is 8 (the group word),
# the former bit otherwise. _08934_ is the select decode !(status_sel_q == 8).
move spare_14_mux A0 spare_4_flop/Q
move spare_14_mux A1 _09060_
move spare_14_mux S  _08934_
move u_status.status_word[13]$_DFF_PN0_ D spare_14_mux/X
