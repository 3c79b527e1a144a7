# Top clock tree

source [file join [file dirname [info script]] setup.tcl]

# Steps still to be written here, in this order:
#   lay the trunks from the west-edge root to each partition's clk pin and
#   to the strip on a rule of twice the least width and spacing
#   build the strip's own tree with leaves of 8 sinks at most (the kit's
#   fanout limit), balanced to the latency of the partitions' timing views
#   set clock_tree_built, read the constraints again and propagate the clocks
#   repair setup, then hold in every mode with the fast corner loaded
#   legalize and write the stage
error "clock: the top's clock tree stage is not written yet"
