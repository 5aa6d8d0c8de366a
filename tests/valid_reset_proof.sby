[tasks]
minimum
short

[options]
mode prove

[engines]
abc pdr

[script]
minimum: read_slang -G RESET_EDGES=7 --top valid_reset_proof pec_horner.sv pec_phase_step.sv mutant/pec_phase_step.sv pec_amplitude.sv valid_reset_proof.sv
short: read_slang -G RESET_EDGES=5 --top valid_reset_proof pec_horner.sv pec_phase_step.sv mutant/pec_phase_step.sv pec_amplitude.sv valid_reset_proof.sv
prep -top valid_reset_proof
setundef -zero -init
select -assert-count 1 t:$check r:FLAVOR=assert %i

[files]
valid_reset_proof.sv $VALID_RESET_PROOF_HARNESS
pec_horner.sv $VALID_RESET_PROOF_RTL/pec_horner.sv
pec_phase_step.sv $VALID_RESET_PROOF_RTL/pec_phase_step.sv
pec_amplitude.sv $VALID_RESET_PROOF_RTL/pec_amplitude.sv
mutant/pec_phase_step.sv $VALID_RESET_PROOF_MUTANT/pec_phase_step.sv
