# The second pass's sign-off run missed setup by 17.5 ps at SS on 15 endpoints (unpack_pair to the write
# data of a register-file macro, through 1.03 ns of logic and weak placement buffers) and by 3.0 ps on a
# port path in shift; one repair round on the routed database's extraction mends them.
#
# Repair sees only the flow's constraints, where the core clock times the port paths. After a round that
# aimed 10 ps above zero, the sign-off run of the routed result read +0.073 ps in func and -0.033 ps in shift
# on the same path (cfg_addr[1] to spill_base[0], SS), so about 10 ps short of the aim (that round's log,
# which would tell the route's share from repair's, is lost); shift, timed from the scan clock's own mean
# arrival, reads the path 0.1 ps worse than func. The round therefore aims 20 ps above zero.
eco_repair_round 20
