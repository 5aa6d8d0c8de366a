# RELEASE 1.4: TOP GRADE
#
# A new implementation of the 1.1 sources at 1413.12 MHz (constrained at 707.6 ps) in the 1.0 outline, pins and
# abstract. The grade's targets come from scripts/grade.mk; this file gives its parameters.

top.core_ns := 0.7076
top.dfe_ns := 1.4152
top.synth_margin_ps ?= 80
# The SRAM powers are stated at 1228.8 MHz and scale with the clock.
top.sram_scale := 1.15

$(call grade,top)
