[tasks]
codes_lane0 codes lane0
codes_lane1 codes lane1
codes_lane2 codes lane2
rule_lane0 rule lane0
rule_lane1 rule lane1
rule_lane2 rule lane2

[options]
mode prove
depth 1

[engines]
smtbmc yices

[script]
read_slang --top narrow_lane_proof rtl/models/fakeram7_256x32.sv rtl/models/fakeram7_64x28.sv rtl/pec_sram_256x32.sv rtl/pec_sram_64x28.sv rtl/pec_horner.sv rtl/pec_phase_step.sv rtl/pec_amplitude.sv rtl/pec_width_map.sv rtl/pec_edge_compose.sv rtl/pec_inl_correct.sv rtl/pec_lane.sv narrow_lane_proof.sv
prep -top narrow_lane_proof

# One lane and one group of assertions per task, because the solver is far slower on them together
codes: chformal -remove n:*.narrow_rule
rule: chformal -remove n:*.rise_code n:*.fall_code
lane0: chformal -remove n:g_lane?1?.* n:g_lane?2?.*
lane1: chformal -remove n:g_lane?0?.* n:g_lane?2?.*
lane2: chformal -remove n:g_lane?0?.* n:g_lane?1?.*
codes: select -assert-count 2 t:$check
rule: select -assert-count 1 t:$check

[files]
narrow_lane_proof.sv $NARROW_LANE_PROOF_HARNESS
rtl $NARROW_LANE_PROOF_RTL
