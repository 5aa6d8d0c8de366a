# RELEASE 1.3: UPPER GRADE
#
# A new implementation of the 1.1 sources at 1351.68 MHz in the 1.0 outline, pins and abstract. The grade's
# targets come from scripts/grade.mk; this file gives its parameters.

upper.core_ns := 0.7398
upper.dfe_ns := 1.4796
upper.synth_margin_ps ?= 80
# The SRAM powers are stated at 1228.8 MHz and scale with the clock.
upper.sram_scale := 1.1

$(call grade,upper)
