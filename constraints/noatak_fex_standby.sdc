set sdc_mode standby
source [file join [file dirname [info script]] noatak_fex.sdc]
