# Worst paths of a routed database in one mode at one corner, for the run records

set corner $::env(WORST_CORNER)
set mode $::env(WORST_MODE)
set check [expr {$corner eq "slow" ? "max" : "min"}]

# One corner a session
foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $file
}
read_db $::env(WORST_ODB)
read_sdc $::env(HOP_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(WORST_SPEF)

# From registers to registers and clock-gate enables: sign-off judges the ports against their budgets
set from [all_registers -clock_pins]
set to [concat [all_registers -data_pins] [get_pins */ENA]]
set worst [lindex [find_timing_paths -path_delay $check -from $from -to $to -group_path_count 1 -sort_by_slack] 0]
puts [format "worst_paths: %s %s %s: worst slack to a register or clock gate %.1f ps" $mode $corner \
    [expr {$check eq "max" ? "setup" : "hold"}] [get_property $worst slack]]
report_checks -path_delay $check -from $from -to $to -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay $check -from $from -to $to -group_path_count 1 -format full_clock -fields {fanout cap slew} \
    -digits 1
