# no change order has been issued for the tile; the stage passes the routed database through
