# The second pass's sign-off run missed setup by 17.5 ps at SS on 15 endpoints (unpack_pair to the write
# data of a register-file macro, through 1.03 ns of logic and weak placement buffers) and by 3.0 ps on a
# port path in shift; one repair round on the routed database's extraction mends them.
# Hold repair here aims 3 ps above the tree's margin. The whole route that follows and sign-off's own
# extraction took about 5 ps from the 10 ps aim (sign-off's hold +4.7 ps in r14, r16 and r18), and hold
# inside a nodelet must stay 6 ps above its uncertainty.
set hold_margin 13
eco_repair_round
