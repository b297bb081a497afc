set mode shift
set scan_enable 1
source [file join [file dirname [info script]] bfe_slice_m256.sdc]
