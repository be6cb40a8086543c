# Top, layout repair in all modes

# Functional clocks with the test pins left free, so that repair also sees
# the scan paths and their hold checks
set ::pfe_mode flow
source [file join [file dirname [info script]] pfe_top.sdc]
