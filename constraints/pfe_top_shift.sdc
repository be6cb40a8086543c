# Top, shift mode

set ::pfe_mode shift
source [file join [file dirname [info script]] pfe_top.sdc]
