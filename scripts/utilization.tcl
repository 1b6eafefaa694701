source scripts/cell_census.tcl
set start 53.0

if {[catch {levels} result]} {
  puts "FAIL utilization: $result"
  exit 1
}
lassign $result nodelet tile copies

proc sum {values} {
  return [tcl::mathop::+ 0.0 {*}$values]
}

# The top's own area is the tile's core less the nodelets' outlines; its macros are the overflow
# queue's. The whole tile counts the cells, taps and macros of every level over the tile's core.
set nodelet_name [dict get $nodelet name]
set nodelet_used [expr {[dict get $nodelet cell_area] + [dict get $nodelet tap_area] +
  [sum [concat {*}[dict values [dict get $nodelet macros]]]]}]
set outlines [sum [dict get $tile macros $nodelet_name]]
set top_macros [sum [concat {*}[dict values [dict remove [dict get $tile macros] $nodelet_name]]]]
set top_used [expr {[dict get $tile cell_area] + [dict get $tile tap_area] + $top_macros}]
set top_core [expr {[dict get $tile core_area] - $outlines}]

set figures [dict create \
  nodelet [expr {100.0 * $nodelet_used / [dict get $nodelet core_area]}] \
  top [expr {100.0 * $top_used / $top_core}] \
  tile [expr {100.0 * ($copies * $nodelet_used + $top_used) / [dict get $tile core_area]}]]

puts [format "nodelet: %.0f um2 of cells, taps and macros in a core of %.0f um2 (%s)" $nodelet_used \
  [dict get $nodelet core_area] [dict get $nodelet path]]
puts [format "top: %.0f um2 of cells, taps and macros in %.0f um2, the core of %.0f um2 less %d nodelets (%s)" \
  $top_used $top_core [dict get $tile core_area] $copies [dict get $tile path]]
dict for {level value} $figures {
  figure utilization_${level}_pct $value
  puts [format "%s: %.1f%% against a start of %.0f%%" $level $value $start]
}

set failed {}
foreach level [list $nodelet $tile] {
  if {[dict get $level unplaced]} {
    lappend failed "[dict get $level unplaced] instances of [dict get $level name] are not placed"
  }
}
if {$top_core <= 0} {
  lappend failed "the nodelets fill the tile's core"
}
if {[llength $failed]} {
  puts "FAIL utilization: [join $failed {, }]"
  exit 1
}
puts "PASS utilization: every level measured"
