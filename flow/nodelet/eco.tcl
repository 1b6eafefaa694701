# The second pass's sign-off run missed setup by 17.5 ps at SS on 15 endpoints (unpack_pair to the write
# data of a register-file macro, through 1.03 ns of logic and weak placement buffers) and by 3.0 ps on a
# port path in shift; one repair round on the routed database's extraction mends them.
eco_repair_round
