set sdc_mode func
source [file join [file dirname [info script]] fex_group.sdc]
