# Top ECO

source [file join [file dirname [info script]] setup.tcl]

# Steps still to be written here, in this order:
#   read the routed database and the extracted parasitics of each corner
#   apply the change, legalize only the new and resized cells
#   destroy the wires of the touched nets and route them again
error "eco: the top has no ECO yet"
