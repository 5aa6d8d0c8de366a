source /opt/signoff/sdc.tcl

# CEILING PROBE AT 1536 MHz, FUNCTIONAL MODE
# Not a grade and not signed off (probe/probe.mk). clk_core at 1536 MHz, constrained at 651.0 ps (the
# generator's 651.042 ps rounded down), and clk_dfe at half of it. Setup uncertainty is 3% of each period. The
# rest is the grades' common part, as the peak grade reads it.
set grade_core_period 651.0
set grade_dfe_period 1302.0
set grade_core_uncertainty 19.53
set grade_dfe_uncertainty 39.06
source [file join [file dirname [info script]] pec_grade_func.sdc]
