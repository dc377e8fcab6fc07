# A second round on the extraction of the first, off the main chain (final reads 5_3_eco).
# Nets rerouted in a first round without margin came back
# up to 156 ps of slew against the 80 ps limit, so repair_design runs here with a margin.
set eco_from 5_3_eco
set eco_to 5_4_eco
set eco_slew_margin 20
source flow/ltm_pipe/eco.tcl
