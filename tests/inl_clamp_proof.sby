[tasks]
rise
fall

[options]
mode prove

[engines]
abc pdr

[script]
rise: read_slang --top inl_clamp_proof --blackboxed-module pec_horner --blackboxed-module pec_sram_256x32 --blackboxed-module pec_sram_64x28 rtl/models/fakeram7_256x32.sv rtl/models/fakeram7_64x28.sv rtl/pec_horner.sv rtl/pec_sram_256x32.sv rtl/pec_sram_64x28.sv rtl/pec_phase_step.sv rtl/pec_amplitude.sv rtl/pec_width_map.sv rtl/pec_edge_compose.sv rtl/pec_inl_correct.sv rtl/pec_lane.sv inl_clamp_proof.sv
fall: read_slang -G FALL=1 --top inl_clamp_proof --blackboxed-module pec_horner --blackboxed-module pec_sram_256x32 --blackboxed-module pec_sram_64x28 rtl/models/fakeram7_256x32.sv rtl/models/fakeram7_64x28.sv rtl/pec_horner.sv rtl/pec_sram_256x32.sv rtl/pec_sram_64x28.sv rtl/pec_phase_step.sv rtl/pec_amplitude.sv rtl/pec_width_map.sv rtl/pec_edge_compose.sv rtl/pec_inl_correct.sv rtl/pec_lane.sv inl_clamp_proof.sv
prep -top inl_clamp_proof
cutpoint -blackbox
setundef -zero -init
select -assert-count 1 t:$check r:FLAVOR=assert %i

[files]
inl_clamp_proof.sv $INL_CLAMP_PROOF_HARNESS
rtl $INL_CLAMP_PROOF_RTL
