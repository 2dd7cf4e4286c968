# Rehearsal of a metal-only change on the routed top.

# Metal revision 1: bit 0's buffer moves from its tie-low cell to its
# tie-high cell (eco/rehearsal_top.patch makes the same change in the RTL).
disconnect u_revision.g_metal[0].u_metal_bit.u_bit A
connect u_revision.g_metal[0].u_metal_bit.u_bit A u_revision.g_metal[0].u_metal_bit.u_high/L_HI

# The two spare inverters of cluster 43 go in series on the D input of a
# register of group 3's period prefetch beside them, a net with over 4 ns
# of setup slack.
insert_pair spare_43_inv_0 spare_43_inv_1 g_group[3].u_slice.u_prefetch.held_entry[43]$_DFFE_PP_/D
