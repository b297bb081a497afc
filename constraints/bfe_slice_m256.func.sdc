set mode func
set scan_enable 0
source [file join [file dirname [info script]] bfe_slice_m256.sdc]
