# Functional constraints with a clock-path slew limit that no tree meets

source constraints/fwc_top.func.sdc
set_max_transition -clock_path 5 [all_clocks]
