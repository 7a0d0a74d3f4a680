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
