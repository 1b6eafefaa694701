# A copy of the tile with top chain 35 joined to the chain of u_nodelet1 that starts at scan_in[8]: the
# even phase then runs into the odd one with no lockup latch, and scripts/check_chains must reject it.
read_db $::env(DATABASE)
set block [ord::get_db_block]

set port [$block findBTerm "scan_out\[35\]"]
set net [$port getNet]
$port disconnect

set pin [[$block findInst u_nodelet1] findITerm "scan_in\[0\]"]
$pin disconnect
$pin connect $net
puts "joined chain 35 ([$net getName]) to u_nodelet1/scan_in\[0\]"
write_db $::env(JOINED)
