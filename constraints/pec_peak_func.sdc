source /opt/signoff/sdc.tcl

# PEAK GRADE, FUNCTIONAL MODE
# clk_core at 1474.56 MHz, constrained at 678.1 ps (the generator's 678.168 ps rounded down), and clk_dfe at
# half of it. Setup uncertainty is 3% of each period rounded up. The rest is the grades' common part.
set grade_core_period 678.1
set grade_dfe_period 1356.2
set grade_core_uncertainty 20.35
set grade_dfe_uncertainty 40.69
source [file join [file dirname [info script]] pec_grade_func.sdc]
