# Partition clock tree

source [file join [file dirname [info script]] setup.tcl]

# Steps still to be written here, in this order:
#   build the tree from the clk pin with leaves of 8 sinks at most (the
#   kit's fanout limit) and a bounded skew, macros on the register tree
#   set clock_tree_built, read the constraints again and propagate the clocks
#   repair setup, then hold in every mode with the fast corner loaded
#   legalize and write the stage
error "clock: the partition's clock tree stage is not written yet"
