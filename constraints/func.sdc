# gunnison_psb functional mode (ps, fF)

# Every object below must exist. A pattern that matches nothing stops the run
# here instead of leaving a port unconstrained with only a warning.
proc ports_named {names} {
    set found [get_ports $names]
    if {[llength $found] == 0} {
        error "func.sdc: no port matches $names"
    }
    return $found
}

# clk
# The faster grade runs clk at 900 MHz. The standard grade's record times the
# same layout at 800 MHz with PSB_CLK_PERIOD=1250.
set clk_period 1111
if {[info exists ::env(PSB_CLK_PERIOD)]} {
    set clk_period $::env(PSB_CLK_PERIOD)
}
create_clock -name clk -period $clk_period [ports_named clk]
set_clock_uncertainty -setup 37.5 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# hclk
create_clock -name hclk -period 2500 [ports_named hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# clock slew
# Sign-off holds ASAP7 clock pins to 60 ps at the typical corner. Every pin of
# both trees is held to 55 ps at every corner, so that the slow corner cannot
# hide a weak branch and a few ps that a new placement adds to a long clock
# wire cannot reach sign-off's figure.
set_max_transition 55 -clock_path [all_clocks]

# test inputs
# Scan shift is off in functional mode.
set_case_analysis 0 [ports_named scan_en]
# The internal resets come from their synchronizers, not from the pins.
set_case_analysis 0 [ports_named scan_mode]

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

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# MAC release, TSF and station events (east edge)
set mac_inputs [ports_named {mac_tsf mac_rel_req_valid mac_rel_req_sta mac_evt_valid mac_evt_sta mac_evt_kind}]
set mac_outputs [ports_named {mac_rel_req_ready mac_rel_valid mac_rel_status mac_rel_sta mac_rel_ac mac_rel_last mac_rel_desc mac_evt_ready mac_sp_valid mac_sp_open mac_sp_sta}]
set_input_delay {*}$core_edge -max 500 $mac_inputs
set_input_delay {*}$core_edge -min 0 $mac_inputs
set_output_delay {*}$core_edge -max 500 $mac_outputs
set_output_delay {*}$core_edge -min 0 $mac_outputs

# host DMA enqueue (west edge)
set dma_inputs [ports_named {dma_valid dma_sta dma_ac dma_desc}]
set dma_outputs [ports_named dma_ready]
set_input_delay {*}$core_edge -max 625 $dma_inputs
set_input_delay {*}$core_edge -min 0 $dma_inputs
set_output_delay {*}$core_edge -max 625 $dma_outputs
set_output_delay {*}$core_edge -min 0 $dma_outputs

# AHB-Lite (north edge)
set ahb_inputs [ports_named {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]
set ahb_outputs [ports_named {ahb_hreadyout ahb_hresp ahb_hrdata}]
set_input_delay {*}$fabric_edge -max 1125 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 1125 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# scan ports
# The chains' ends stay timed in this mode, with the DMA and AHB budgets, so
# that no scan pin is left as an unconstrained endpoint. Shift is timed in its
# own mode at 100 MHz.
set core_scan_inputs [ports_named {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [ports_named {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_edge -max 625 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 625 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$fabric_edge -max 1125 [ports_named {scan_in[16]}]
set_input_delay {*}$fabric_edge -min 0 [ports_named {scan_in[16]}]
set_output_delay {*}$fabric_edge -max 1125 [ports_named {scan_out[16]}]
set_output_delay {*}$fabric_edge -min 0 [ports_named {scan_out[16]}]

# clk and hclk crossings
# The AHB request (xreq) and its payload (xaddr, xwrite, xwdata) enter clk,
# and the acknowledge (xack) and answer (xrdata, xerror) enter hclk. The two
# clocks are asynchronous, so each path gets one period of the capturing
# clock from launch to capture. The payload is then settled before the
# two-flop synchronizer can pass the request or acknowledge that qualifies it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks. The bound above stays.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The acknowledge and answer get one hclk period.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Hold has no meaning between asynchronous clocks. The bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# asynchronous resets
# rst_n clears the core reset synchronizer and also enters the hclk domain
# through a two-flop synchronizer in the AHB slave, which expects the pin to
# reach it within one period. One clk period bounds both.
set_max_delay $clk_period -ignore_clock_latency -from [ports_named rst_n]
# rst_n is asynchronous to both clocks, so removal and hold are not checked.
set_false_path -hold -from [ports_named rst_n]
# hresetn only clears the hclk reset synchronizer: one hclk period.
set_max_delay 2500 -ignore_clock_latency -from [ports_named hresetn]
# hresetn is asynchronous to hclk, so removal and hold are not checked.
set_false_path -hold -from [ports_named hresetn]
