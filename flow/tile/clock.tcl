# tree of large buffers, estimated on M5, which has a third of the platform's clock wire resistance
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R

# The overflow memories hang on the register tree, so that they are clocked with the registers that
# drive them. The nodelets' clock pins are balanced against the top's registers with the insertion
# delay that their views give, which holds the skew at each partition boundary.
set clock_balance_macros 0
