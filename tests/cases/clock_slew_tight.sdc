# Bad input for the clock slew check: the functional constraints with a 40 ps
# limit on clock paths, which the pool and corner pair buffers exceed.
source [file join [file dirname [info script]] .. .. constraints func.sdc]
set_max_transition 40 -clock_path [all_clocks]
