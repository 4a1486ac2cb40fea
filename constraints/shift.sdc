# Scan shift at 100 MHz: scan_en and test_mode held at 1
set sdc_mode shift
source [file join [file dirname [info script]] tamarisk_hop.sdc]

# Resets during shift
# The tester holds both resets released while it shifts. With test_mode at 1
# the reset bypass would otherwise give port-to-port paths from rst_n and
# rr_rst_n to the gated outputs, with no time left between the two 5 ns budgets.
set_case_analysis 1 [get_ports {rst_n rr_rst_n}]
