# Scan shift at 100 MHz: scan_en and test_mode held at 1
set sdc_mode shift
source [file join [file dirname [info script]] tamarisk_hop.sdc]
