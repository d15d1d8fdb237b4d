set sdc_mode bist
source [file join [file dirname [info script]] fex_group.sdc]
