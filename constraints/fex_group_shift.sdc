set sdc_mode shift
source [file join [file dirname [info script]] fex_group.sdc]
