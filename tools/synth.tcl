# gunnison_psb synthesis at the slow corner, run by gatesyn
set build $::env(PSB_BUILD)
set kit $::env(PSB_KIT)
set_thread_count $::env(PSB_THREADS)

# libraries
# Scan flops are swapped in after the floorplan, and DFFHQx4 has no scan twin,
# so neither is mapped here. The small xp and x1p cells are barred as in the
# kit's own flow. Macros are read last so that the cells set the time unit.
set barred {*DFFHQx4_ASAP7* SDF*_ASAP7* *x1p*_ASAP7* *xp*_ASAP7*}
read_liberty -dont_use $barred [lsort [glob $kit/lib/SS/*.lib]]
read_liberty [lsort [glob $kit/lib/macros/*.lib]]

# wire estimate from the kit's layers and RC
read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
read_lef -library [lsort [glob $kit/lef/asap7sc7p5t_28_*.lef]]
read_lef -library [lsort [glob $kit/lef/fakeram*.lef]]
source $kit/setRC.tcl

# design rules
# The only kit cells that the RTL may name are the two wrapped clock gates, the
# reset bypass and the two macros, so any other macro in the sources stops
# the run.
set_design_rules -same_polarity -no_loops -no_library_cells {ICGx1_ASAP7_75t_R ICGx3_ASAP7_75t_R INVx1_ASAP7_75t_R AO22x1_ASAP7_75t_R fakeram_256x64 fakeram7_256x32}
set_register_policy keep
set_keep_registers

# sources, package first
set rtl [expr {[info exists ::env(PSB_RTL)] ? $::env(PSB_RTL) : "rtl"}]
set sources [concat $rtl/psb_pkg.sv [lsort [lsearch -all -inline -not [glob $rtl/*.sv] $rtl/psb_pkg.sv]]]
if {[info exists ::env(ACTIVE_DEPTH)] && $::env(ACTIVE_DEPTH) ne ""} {
    read_rtl -top gunnison_psb -parameter ACTIVE_DEPTH=$::env(ACTIVE_DEPTH) $sources
} else {
    read_rtl -top gunnison_psb $sources
}

# reset bypass
# The bypass cells are held as instantiated, so that the raw reset pins reach
# only the synchronizers and case analysis on scan_mode cuts the AO22 in
# layout and sign-off. The synchronizer is not kept as a hierarchy, because
# the estimate then timed the core reset from rst_n through the bypass to
# every register and relaxed the whole clock.
set bypass [get_cells {u_core_reset.u_bypass u_core_reset.u_func_mode u_ahb_reset.u_bypass u_ahb_reset.u_func_mode}]
if {[llength $bypass] != 4} {
    error "synth.tcl: found [llength $bypass] of the 4 reset bypass cells"
}
set_dont_touch $bypass

# constraints
read_sdc -read_dir /opt/signoff $::env(PSB_SDC)

# mapping
synthesize -stages $build/synth_stages
write_netlist -flat $build/synth.v

# reports
report_design_area
report_cell_usage -flat
report_wns
report_tns
report_checks -path_count 5
