# MEMORY DERIVATIVE
# The copy builder is the low-power part's, laid out from the same netlist with the same
# settings, so that its layout equals that part's byte for byte (make GRADE=m256 copy-reuse-check).
source [file dirname [file normalize [info script]]]/../grade_lp/bfe_copy.tcl
