# RELEASE 1.2: FAST GRADE
#
# A new implementation of the 1.1 sources at 1290.24 MHz in the 1.0 outline, pins and abstract. The grade's
# targets come from scripts/grade.mk; this file gives its parameters.

fast.core_ns := 0.775
fast.dfe_ns := 1.55
fast.synth_margin_ps ?= 80
# The SRAM powers are stated at 1228.8 MHz and scale with the clock.
fast.sram_scale := 1.05

$(call grade,fast)
