# Global placement, scan stitching, repair and legalization

source [file join [file dirname [info script]] common.tcl]

read_kit
read_db $build/2_floorplan.odb
read_timing
set reports $build/reports
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

# Spare cells, fixed before the logic is placed
source [file join [file dirname [info script]] spares.tcl]

# First placement
# The target density is the level's: above the cells' share of the free
# core, so that each unit stays together instead of spreading over the
# whole block.
set density $::psb_level(place_density)
global_placement -timing_driven -density $density

# Scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Constraint gaps stop the flow
# The check waits for the chains, since open SI pins count as unconstrained.
# Input delays are not asked for because rst_n and hresetn are asynchronous
# and bounded by set_max_delay instead.
check_setup -verbose -no_output_delay -unconstrained_endpoints -no_clock -multiple_clock \
  -loops -generated_clocks > $reports/3_check_setup.txt
if {[file size $reports/3_check_setup.txt] > 0} {
  puts [read [open $reports/3_check_setup.txt]]
  error "place: check_setup found gaps in the constraints"
}

# Second placement with the chains in
global_placement -timing_driven -incremental -density $density

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
global_connect

detailed_placement
check_placement -verbose -report_file_name $reports/3_check_placement.txt
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Slow-corner timing after placement
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/3_place_setup.txt
report_design_area

write_db $build/3_place.odb
write_def $build/3_place.def
# Taps are left out of the netlist, which the equivalence and threshold checks read
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/3_place.v
