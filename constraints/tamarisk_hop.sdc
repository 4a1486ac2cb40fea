# Tamarisk-HOP timing constraints (ps, fF)

# func.sdc and shift.sdc set sdc_mode and read this file. The flow reads it
# alone and gets the functional clocks with scan_en and test_mode left free,
# so that shift paths are timed and hold-repaired in the same run.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}
if {$sdc_mode ni {flow func shift}} {
    error "tamarisk_hop.sdc: unknown mode $sdc_mode"
}

# Clocks
if {$sdc_mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 1250
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name rr_clk -period 10000 [get_ports rr_clk]
set_clock_uncertainty -setup 300 [get_clocks rr_clk]
set_clock_uncertainty -hold 300 [get_clocks rr_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Functional operation holds both at 0. Shift holds test_mode at 1, which also
# makes the reset synchronizers pass the reset ports straight through.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set scan_enable_pins {}
    foreach register [all_registers -edge_triggered] {
        if {[string match SDF* [get_property $register ref_name]]} {
            lappend scan_enable_pins {*}[get_pins -of_objects $register -filter "lib_pin_name == SE"]
        }
    }
    # scan_en is held at 1 on the SE pins of the scan flops rather than on the
    # port, which also drives the test enable of every clock gate. With SE at 1
    # the kit's ICG cells keep only a falling CLK to GCLK arc, so OpenSTA would
    # pass no rising edge to the registers behind the gates.
    set_case_analysis 1 $scan_enable_pins
}

# scan_en and test_mode are held at 0 in functional operation and at 1 in
# shift (scan_en at the scan flops), and sign-off times each mode with them
# held. The flow leaves them free for hold repair of both modes, but drops
# their setup paths. At the main-clock period these would ask the scan-enable
# tree and the reset bypass to reach every register within half a cycle, which
# no mode needs.
if {$sdc_mode eq "flow"} {
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The retry-buffer macro has only a typical Liberty view, so it gets twice
# the derate of the standard cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_32x46]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_ref [at_mean_arrival clk]
set rr_clk_ref [at_mean_arrival rr_clk]

set ring_inputs [get_ports {cw_*_in_* ccw_*_in_*}]
set ring_outputs [get_ports {cw_*_out_* ccw_*_out_*}]
set slice_inputs [get_ports {sl_req_ready sl_cpl_valid sl_cpl_tag* sl_cpl_status sl_flush_ack
    sl_*_wd_ready sl_*_rd_valid sl_*_rd_data* sl_*_rd_tag* sl_*_rd_last}]
set slice_outputs [get_ports {sl_req_valid sl_req_data* sl_cpl_ready sl_flush_req
    sl_*_wd_valid sl_*_wd_data* sl_*_wd_tag* sl_*_wd_last sl_*_wd_poison sl_*_rd_ready}]
set register_ring_inputs [get_ports {rr_in_*}]
set register_ring_outputs [get_ports {rr_out_*}]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports {scan_out*}]
set reset_inputs [get_ports {rst_n rr_rst_n}]

# In shift every port takes half of its clock's 10 ns period
if {$sdc_mode eq "shift"} {
    lassign {5000 5000 5000 5000 5000 5000} ring_in ring_out slice_in slice_out register_ring test
} else {
    lassign {550 600 450 500 4500 625} ring_in ring_out slice_in slice_out register_ring test
}

# Ring ports, west and east edges
set_input_delay {*}$clk_ref -max $ring_in $ring_inputs
set_input_delay {*}$clk_ref -min 0 $ring_inputs
set_output_delay {*}$clk_ref -max $ring_out $ring_outputs
set_output_delay {*}$clk_ref -min 0 $ring_outputs

# Cache-slice ports, south edge
set_input_delay {*}$clk_ref -max $slice_in $slice_inputs
set_input_delay {*}$clk_ref -min 0 $slice_inputs
set_output_delay {*}$clk_ref -max $slice_out $slice_outputs
set_output_delay {*}$clk_ref -min 0 $slice_outputs

# Register ring, north edge
set_input_delay {*}$rr_clk_ref -max $register_ring $register_ring_inputs
set_input_delay {*}$rr_clk_ref -min 0 $register_ring_inputs
set_output_delay {*}$rr_clk_ref -max $register_ring $register_ring_outputs
set_output_delay {*}$rr_clk_ref -min 0 $register_ring_outputs

# Scan ports and test mode
set_input_delay {*}$clk_ref -max $test $test_inputs
set_input_delay {*}$clk_ref -min 0 $test_inputs
set_output_delay {*}$clk_ref -max $test $test_outputs
set_output_delay {*}$clk_ref -min 0 $test_outputs

# Reset inputs
if {$sdc_mode eq "shift"} {
    # The tester holds both resets released while it shifts. With test_mode
    # at 1 the reset bypass would otherwise give port-to-port paths from the
    # resets to the gated outputs, with no time left between two 5 ns budgets.
    set_case_analysis 1 $reset_inputs
} else {
    set_input_delay {*}$clk_ref 0 [get_ports rst_n]
    set_input_delay {*}$rr_clk_ref 0 [get_ports rr_rst_n]
    # rst_n and rr_rst_n are asynchronous and enter through the reset
    # synchronizers. Bound them to one main-clock period, and drop the hold
    # check, which has no meaning for an asynchronous input.
    set_max_delay 1250 -ignore_clock_latency -from $reset_inputs
    set_false_path -hold -from $reset_inputs
}

# Crossings between clk and rr_clk
# The clocks are asynchronous outside shift, and every crossing lands on a
# two-flop synchronizer or on a bus held stable by the four-phase handshake.
# Bound each crossing to one main-clock period so that the handshake data has
# settled before the synchronized request is seen.
if {$sdc_mode ne "shift"} {
    set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rr_clk]
    set_max_delay 1250 -ignore_clock_latency -from [get_clocks rr_clk] -to [get_clocks clk]
}

# In functional operation the crossings' hold check has no meaning. Shift
# clocks both domains from one tester edge and times the same D pins, with the
# 300 ps rr_clk hold uncertainty, so the flow keeps these hold checks and pads
# the crossings for shift.
if {$sdc_mode eq "func"} {
    set_false_path -hold -from [get_clocks clk] -to [get_clocks rr_clk]
    set_false_path -hold -from [get_clocks rr_clk] -to [get_clocks clk]
}

# In shift every scan flop takes SI, because its SE is on scan_en (the
# floorplan check's scan_enable item traces this on the layout), so what a
# crossing flop captures at D is never used there. Only the D pins of the
# scan flops lose their shift hold check. Padding them for the 300 ps rr_clk
# hold uncertainty took about 1 ns of the 1.25 ns functional bound.
if {$sdc_mode ne "func"} {
    foreach {launch capture} {clk rr_clk rr_clk clk} {
        set data_pins {}
        foreach register [all_registers -clock $capture -edge_triggered] {
            if {![string match SDF* [get_property $register ref_name]]} continue
            foreach pin [get_pins -of_objects $register] {
                if {[get_property $pin lib_pin_name] eq "D"} {
                    lappend data_pins $pin
                }
            }
        }
        set_false_path -hold -from [get_clocks $launch] -to $data_pins
    }
}
