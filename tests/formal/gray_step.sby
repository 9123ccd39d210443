# Deskew pointer Gray step proof, run from a depth folder by run_gray_step.sh

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang ingress_pkg.sv lane_aligner.sv deskew_lane.sv sync_chain.sv sync_bit_model.sv gray_step_harness.sv --top gray_step_harness
prep -top gray_step_harness
memory_map
# Make sure the RTL's own step check is part of the proof
select -assert-count 1 gray_step_harness/n:*gray_step

[files]
ingress_pkg.sv
lane_aligner.sv
deskew_lane.sv
sync_chain.sv
sync_bit_model.sv
gray_step_harness.sv
