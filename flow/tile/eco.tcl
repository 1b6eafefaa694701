# No change order is made on the tile: the stage passes the routed database through. Threshold swaps by
# repair_timing on the routed tile of the second route took setup from -38.4 to -23.3 ps on the stage's
# extraction, but the swapped cells' nets lost their wires (1,746 nets open at sign-off), so the swaps are
# not made until their nets are routed again in the stage.
