# Texture pipe partition, MBIST mode

# The engine runs at the functional clock with both test inputs at 0, so
# this mode takes the functional constraints as they stand.
source [file join [file dirname [info script]] tfe_pipe_func.sdc]
