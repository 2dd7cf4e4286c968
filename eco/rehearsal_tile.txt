# Rehearsal of a metal-only change on the routed tile: the two spare
# inverters of cluster 8, the nearest to it, go in series on the D input of
# a launch enable register, a net with over 5 ns of setup slack.
insert_pair spare_8_inv_0 spare_8_inv_1 u_launch.odd_enable[8]$_DFFE_PP_/D
