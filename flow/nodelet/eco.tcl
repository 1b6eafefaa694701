# no change order has been issued for the nodelet; the stage passes the routed database through
