# tree of large buffers, estimated on M5, which has a third of the platform's clock wire resistance
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R

# hold repair keeps 6 ps for flat timing, which reads worse than the nodelet alone, and 4 ps for routing
set hold_margin 10

# each memory clock pin has a buffer of its own on the register tree
set memory_clock_buffer BUFx12_ASAP7_75t_R
