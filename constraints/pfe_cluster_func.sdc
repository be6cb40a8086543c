# Partition, func mode

set ::pfe_mode func
source [file join [file dirname [info script]] pfe_cluster.sdc]
