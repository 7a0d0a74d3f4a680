# Register names for synthesis

# Mark the RTL registers
setattr -set hfu_register 1 w:*_q

# Flatten before the first clean-up
# A clean-up inside a module keeps the output port's name for a register that drives a port directly. Once the
# design is flat, Yosys keeps the wire with more attributes, so the flip-flops are named after their registers.
flatten
