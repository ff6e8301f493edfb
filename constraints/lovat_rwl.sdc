set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set shift [expr {$mode in {shift shift_fresh}}]

# core clock
# A faster grade's constraint file sets the functional period before it sources this one, and
# the bounds of the resets and crossings below follow it.
if {![info exists core_function_period]} {
    set core_function_period 1000
}
set core_period [expr {$shift ? 10000 : $core_function_period}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# fabric clock
set fabric_period [expr {$shift ? 10000 : 4000}]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# grade
source [file join [file dirname [info script]] grade.tcl]

# test controls
# The layout flow leaves both controls free, so that shift paths get hold repair too.
if {$shift} {
    # shift modes: scan flops take scan_in, clock gates stay open, resets follow their pins
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} elseif {$mode ne "flow"} {
    # functional modes: scan and the reset bypass stay off
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# board drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

proc port_budget {clock budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $budget $inputs
        set_input_delay {*}$clock -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $budget $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
}

set core_half [expr {$core_period / 2}]

# A grade may give the core scan ports the exact half of its functional period, since the
# integer half of an odd period in ps rounds in the block's favour.
if {[info exists core_function_half] && !$shift} {
    set core_half $core_function_half
}
set fabric_half [expr {$fabric_period / 2}]

# host ingress
port_budget $core [expr {$shift ? $core_half : 400}] \
    [get_ports {host_tdata[*] host_tuser[*] host_tlast host_tvalid}] \
    [get_ports host_tready]

# move list
port_budget $core [expr {$shift ? $core_half : 400}] \
    [get_ports {mv_tdata[*] mv_tlast mv_tvalid}] \
    [get_ports mv_tready]

# segment summary
port_budget $core [expr {$shift ? $core_half : 400}] \
    [get_ports sum_tready] \
    [get_ports {sum_tdata[*] sum_tlast sum_tvalid}]

# read check
port_budget $core [expr {$shift ? $core_half : 450}] \
    [get_ports {rc_req_valid rc_req_page[*] rc_rsp_ready}] \
    [get_ports {rc_req_ready rc_rsp_valid rc_rsp_status[*] rc_rsp_offset[*]}]

# primary and mirror replicas
port_budget $core [expr {$shift ? $core_half : 550}] \
    [get_ports {pri_tready mir_tready}] \
    [get_ports {pri_tdata[*] pri_tuser[*] pri_tlast pri_tvalid mir_tdata[*] mir_tuser[*] mir_tlast mir_tvalid}]

# completions
port_budget $core [expr {$shift ? $core_half : 500}] \
    [get_ports {cpl_pri_valid cpl_pri_offset[*] cpl_mir_valid cpl_mir_offset[*]}] \
    {}

# compaction request
port_budget $core [expr {$shift ? $core_half : 550}] \
    [get_ports crq_ready] \
    [get_ports {crq_valid crq_offset[*]}]

# compaction return
port_budget $core [expr {$shift ? $core_half : 500}] \
    [get_ports {crt_tdata[*] crt_tuser[*] crt_tlast crt_tvalid}] \
    [get_ports crt_tready]

# AHB-Lite and interrupt
port_budget $fabric [expr {$shift ? $fabric_half : 1800}] \
    [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready}] \
    [get_ports {hrdata[*] hreadyout hresp irq}]

# scan chains
# Chain 15 holds the fabric-clock flops, the other chains the core-clock flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
port_budget $core $core_half [get_ports $core_scan_in] [get_ports $core_scan_out]
port_budget $fabric $fabric_half [get_ports {scan_in[15]}] [get_ports {scan_out[15]}]

# scan controls
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $core_half $test_controls
set_input_delay {*}$core -min 0 $test_controls
if {$mode eq "flow"} {
    # Layout leaves the controls free so that it repairs the shift paths. Their own paths, into
    # either clock's flops, get the 10 ns of the shift clock there; sign-off holds them constant.
    set_max_delay 10000 -from $test_controls
}

# asynchronous resets
# Each reset pin is sampled by its two-flop synchronizer, so it gets a bound on its wires in place
# of a clocked budget, and no hold check. In test mode the pin also passes the synchronizer and
# resets the flops through their data logic, and holds the readies low at the output ports; those
# paths exist only under the shift clocks, so outside the functional modes they are bounded by half
# the shift period, and by the whole period up to the outputs, whose budget takes the other half.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$fabric 0 [get_ports hresetn]
set resets [get_ports {rst_n hresetn}]
if {$mode in {func func_fresh}} {
    set_max_delay -ignore_clock_latency $core_function_period -from $resets
} else {
    set_max_delay -ignore_clock_latency 5000 -from $resets
    set_max_delay -ignore_clock_latency 10000 -from $resets -to [all_outputs]
    set_max_delay -ignore_clock_latency $core_function_period -from $resets \
        -to [get_pins {u_core_reset_sync.first_stage*/D u_fabric_reset_sync.first_stage*/D}]
}
set_false_path -hold -from $resets

# clock domain crossings
# clk and hclk are asynchronous, and every crossing passes a lovat_sync synchronizer. The bound
# keeps data that is held beside a toggle within one core cycle of the toggle; hold does not apply.
set_max_delay -ignore_clock_latency $core_function_period -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $core_function_period -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
