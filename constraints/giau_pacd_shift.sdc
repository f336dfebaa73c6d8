# Giau-PACD scan shift mode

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
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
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

# Hold scan_en high for the shift, so every flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# Tester budget of a quarter period on every port
set shift_budget [expr {0.25 * 10000}]

# Ingress and egress streams
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready scan_en}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

# Scan chains 0 to 29 hold core_clk flops
for {set chain 0} {$chain < 30} {incr chain} {
    lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $shift_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $shift_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AHB-Lite slave and scan chains 30 and 31, which hold the fab_clk flops
set fab_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[30] scan_in[31]}]
set fab_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[30] scan_out[31]}]
set_input_delay {*}$fab_outside -max $shift_budget $fab_inputs
set_input_delay {*}$fab_outside -min 0 $fab_inputs
set_output_delay {*}$fab_outside -max $shift_budget $fab_outputs
set_output_delay {*}$fab_outside -min 0 $fab_outputs

# The reset pins are asynchronous and reach only the first stage of a two-flop synchronizer.
# Bound that wire to the functional core period, as in functional mode, instead of timing
# it to a clock, and drop its hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# The clocks are asynchronous. Only synchronizer inputs and held handshake payloads cross, so bound
# each crossing to the functional core period, as in functional mode.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Hold between asynchronous clocks has no fixed edge to be checked against.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
