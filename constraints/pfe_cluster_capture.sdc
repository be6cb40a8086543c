# Partition, capture mode

set ::pfe_mode capture
source [file join [file dirname [info script]] pfe_cluster.sdc]
