set mode shift
set scan_enable 1
source [file join [file dirname [info script]] bfe_copy_1200.sdc]
