# A second, narrow round on the extraction of the first. The first round rerouted 26,073 nets
# (every net within 2 um of a changed cell) and two nets came back over the 80 ps slew limit at
# SS (91.2 ps, run pipe-final-2): a BUFx2 driving two buffers 28 um away on a longer route.
# This round repairs slew with the same 20 ps margin on those wires and unroutes only the nets of
# the cells that it changes; a pin that the router then cannot reach gets its cell's nets
# unrouted and the router runs again.
set eco_from 5_3_eco
set eco_to 5_4_eco
set eco_slew_margin 20
set eco_reach 0
source flow/ltm_pipe/eco.tcl
