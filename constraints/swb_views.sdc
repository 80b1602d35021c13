set swb_mode views
source [file join [file dirname [info script]] swb.sdc]
