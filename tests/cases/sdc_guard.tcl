# Reads the functional constraints on a netlist that lacks most ports; the
# constraints must stop with an error rather than leave them unconstrained.
source $::env(PSB_KIT)/kit.tcl
foreach lib $::kit_libs_slow {
    read_liberty $lib
}
read_verilog tests/cases/sdc_guard.v
link_design gunnison_psb
read_sdc constraints/func.sdc
