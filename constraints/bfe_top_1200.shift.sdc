set mode shift
set scan_enable 1
source [file join [file dirname [info script]] bfe_top_1200.sdc]
