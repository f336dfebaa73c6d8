# Giau-PACD functional mode

# Times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# Core clock period in ps, set by the speed grade: 909 for the 1.1 GHz grade, 800 for the 1.25 GHz
# grade. The flow and sign-off set CORE_PERIOD_PS; without it the constraints are not read.
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} elseif {[info exists ::CORE_PERIOD_PS]} {
    set core_period $::CORE_PERIOD_PS
} else {
    error "CORE_PERIOD_PS is not set: the speed grade's core_clk period is unknown"
}

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so their delays carry 10% in place of 5%.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Hold scan_en low, so the scan inputs of the flops and clock gates are idle. The layout flow sets
# flow_scan_free and leaves scan_en free, so that its repair sees the shift paths as well.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

# Budgets count from the mean clock arrival at the registers
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# Ingress stream, demapper adjacent
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_outside -max 360 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 360 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# Egress stream, MAC buffer adjacent
set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_outside -max 410 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max 410 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# AHB-Lite slave, bridge across the die
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fab_outside -max 1250 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 1250 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# Scan ports, a quarter period of the clock of their chain; chains 30 and 31 hold the fab_clk flops
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 30} {incr chain} {
    lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fab_outside -max [expr {0.25 * 2500}] [get_ports {scan_in[30] scan_in[31]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[30] scan_in[31]}]
set_output_delay {*}$fab_outside -max [expr {0.25 * 2500}] [get_ports {scan_out[30] scan_out[31]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[30] scan_out[31]}]

# The reset pins are asynchronous and reach only the first stage of a two-flop synchronizer.
# Bound that wire to one core period instead of timing it to a clock, and drop its hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# The clocks are asynchronous. Only synchronizer inputs and held handshake payloads cross, so bound
# each crossing to one core period, which lets a payload settle before its request is seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Hold between asynchronous clocks has no fixed edge to be checked against.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
