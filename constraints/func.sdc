# Functional mode: scan_en and test_mode held at 0
set sdc_mode func
source [file join [file dirname [info script]] tamarisk_hop.sdc]
