# Texture fetch engine, MBIST mode

# The engines run at the functional clocks with both test inputs at 0, so
# this mode takes the functional constraints as they stand.
source [file join [file dirname [info script]] tfe_func.sdc]
