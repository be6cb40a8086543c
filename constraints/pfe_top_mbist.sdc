# Top, mbist mode

# BIST selects the memory inputs by a register, not a pin, so this mode
# times as func does
set ::pfe_mode mbist
source [file join [file dirname [info script]] pfe_top.sdc]
