# gunnison_psb scan shift mode (ps, fF)

# Every object below must exist. A pattern that matches nothing stops the run
# here instead of leaving a port unconstrained with only a warning.
proc ports_named {names} {
    set found [get_ports $names]
    if {[llength $found] == 0} {
        error "shift.sdc: no port matches $names"
    }
    return $found
}

# clk
create_clock -name clk -period 10000 [ports_named clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# hclk
create_clock -name hclk -period 10000 [ports_named hclk]
set_clock_uncertainty -setup 300 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# clock slew
# Sign-off holds ASAP7 clock pins to 60 ps at the typical corner. Every pin of
# both trees is held to 55 ps at every corner, so that the slow corner cannot
# hide a weak branch and a few ps that a new placement adds to a long clock
# wire cannot reach sign-off's figure.
set_max_transition 55 -clock_path [all_clocks]

# test inputs
# Shift through the chains with every clock gate open.
set_case_analysis 1 [ports_named scan_en]
# Each internal reset follows its pin, so the tester holds the resets.
set_case_analysis 1 [ports_named scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [ports_named {clk hclk}]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros ship a typical view only, so their own arcs take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# tester budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# chains 0 to 15 on clk, with the functional ports of the core
set core_inputs [ports_named {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] dma_valid dma_sta dma_ac dma_desc mac_tsf mac_rel_req_valid mac_rel_req_sta mac_evt_valid mac_evt_sta mac_evt_kind}]
set core_outputs [ports_named {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] dma_ready mac_rel_req_ready mac_rel_valid mac_rel_status mac_rel_sta mac_rel_ac mac_rel_last mac_rel_desc mac_evt_ready mac_sp_valid mac_sp_open mac_sp_sta}]
set_input_delay {*}$core_edge -max 2000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# chain 16 on hclk, with the AHB ports
set fabric_inputs [ports_named {scan_in[16] ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]
set fabric_outputs [ports_named {scan_out[16] ahb_hreadyout ahb_hresp ahb_hrdata}]
set_input_delay {*}$fabric_edge -max 2000 $fabric_inputs
set_input_delay {*}$fabric_edge -min 0 $fabric_inputs
set_output_delay {*}$fabric_edge -max 2000 $fabric_outputs
set_output_delay {*}$fabric_edge -min 0 $fabric_outputs

# clk and hclk crossings
# The tester runs both clocks at 100 MHz without a fixed phase between them.
# Any path left between them gets one shift period from launch to capture.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold has no meaning between unrelated clocks. The bound above stays.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# One shift period into hclk as well.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Hold has no meaning between unrelated clocks. The bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# asynchronous resets
# With scan_mode at 1 both reset pins reach every register's synchronous reset
# directly. The tester holds them steady during shift, so one period bounds them.
set_max_delay 10000 -ignore_clock_latency -from [ports_named rst_n]
# rst_n is not timed to either clock, so removal and hold are not checked.
set_false_path -hold -from [ports_named rst_n]
# hresetn likewise, one shift period.
set_max_delay 10000 -ignore_clock_latency -from [ports_named hresetn]
# hresetn is not timed to either clock, so removal and hold are not checked.
set_false_path -hold -from [ports_named hresetn]
