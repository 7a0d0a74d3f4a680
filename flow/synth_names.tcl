# Register names for synthesis

# Mark the RTL registers
setattr -set hfu_register 1 w:*_q

# Flatten before the first clean-up
# A clean-up inside a module keeps the output port's name for a register that drives a port directly. Once the
# design is flat, Yosys keeps the wire with more attributes, so the flip-flops are named after their registers.
flatten

# Keep each lane's and each stack's copy of a shared register
# Flat synthesis merges registers with equal inputs, so one copy of a broadcast offset, threshold or valid bit would
# drive all four lanes across the strip (run 03e). Each lane places its own copy in its slice instead, and each
# calibration stack its own copy of the staged access.
setattr -set keep 1 w:*gen_lane*_q w:*gen_stack*_q %u %ci1 t:*dff* %i

# Keep the shared registers that the stacks copy
# Yosys merged in_ready_q into stack 0's copy, so the beat control took its acceptance from stack A (run 07f).
setattr -set keep 1 w:u_beat_ctrl.in_ready_q w:u_beat_ctrl.counter*_q w:u_beat_ctrl.synced_q %u %u %ci1 t:*dff* %i
