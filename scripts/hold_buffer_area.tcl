source scripts/cell_census.tcl
set limit 8.0

if {[catch {levels} result]} {
  puts "FAIL hold_buffer_area: $result"
  exit 1
}
lassign $result nodelet tile copies

set shares [dict create \
  nodelet [expr {100.0 * [dict get $nodelet hold_area] / [dict get $nodelet cell_area]}] \
  top [expr {100.0 * [dict get $tile hold_area] / [dict get $tile cell_area]}] \
  tile [expr {100.0 * ($copies * [dict get $nodelet hold_area] + [dict get $tile hold_area]) /
    ($copies * [dict get $nodelet cell_area] + [dict get $tile cell_area])}]]

foreach {level counts} [list nodelet $nodelet top $tile] {
  puts [format "%s: %d hold buffers, %.1f of %.1f um2 of cells (%s)" $level \
    [dict get $counts hold_cells] [dict get $counts hold_area] [dict get $counts cell_area] [dict get $counts path]]
}
puts "tile: $copies nodelets and the top"
set failed {}
dict for {level share} $shares {
  figure hold_buffer_${level}_pct $share
  if {$share >= $limit} {
    lappend failed [format "%s %.2f%%" $level $share]
  }
}
if {[llength $failed]} {
  puts "FAIL hold_buffer_area: not under $limit% of cell area: [join $failed {, }]"
  exit 1
}
puts "PASS hold_buffer_area: under $limit% of cell area at every level and over the tile"
