source scripts/cell_census.tcl
set limit 32.0

if {[catch {levels} result]} {
  puts "FAIL slvt_share: $result"
  exit 1
}
lassign $result nodelet tile copies

# the top's own cells, and the whole tile with each nodelet counted once for every copy
set shares [dict create \
  nodelet [expr {100.0 * [dict get $nodelet slvt_cells] / [dict get $nodelet cells]}] \
  top [expr {100.0 * [dict get $tile slvt_cells] / [dict get $tile cells]}] \
  tile [expr {100.0 * ($copies * [dict get $nodelet slvt_cells] + [dict get $tile slvt_cells]) /
    ($copies * [dict get $nodelet cells] + [dict get $tile cells])}]]

puts "nodelet: [dict get $nodelet slvt_cells] SLVT of [dict get $nodelet cells] cells ([dict get $nodelet path])"
puts "top: [dict get $tile slvt_cells] SLVT of [dict get $tile cells] cells ([dict get $tile path])"
puts "tile: $copies nodelets and the top"
set failed {}
dict for {level share} $shares {
  figure slvt_${level}_pct $share
  if {$share > $limit} {
    lappend failed [format "%s %.2f%%" $level $share]
  }
}
if {[llength $failed]} {
  puts "FAIL slvt_share: above $limit%: [join $failed {, }]"
  exit 1
}
puts "PASS slvt_share: at most $limit% at every level and over the tile"
