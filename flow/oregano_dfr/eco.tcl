source flow/lib/common.tcl

read_stage 5_route

# No engineering change has been needed on the routed block yet. A change goes here as commands on
# the routed database, ahead of fill and GDS.

save_stage 5_2_eco
