# Each database is read into a database object of its own, so that the nodelet and the tile can be
# counted in one session.
proc census {path} {
  if {![file exists $path]} {
    error "$path does not exist"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || $chip eq ""} {
    error "$path holds no design"
  }
  set block [$chip getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set hold_pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : {^hold}}]

  set cells 0
  set slvt_cells 0
  set cell_area 0.0
  set hold_cells 0
  set hold_area 0.0
  set tap_area 0.0
  set unplaced 0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {![$inst isPlaced]} {
      incr unplaced
    }
    if {[$master isBlock]} {
      dict lappend macros [$master getName] $area
      continue
    }
    switch -glob -- [$master getType] {
      CORE_SPACER {
        continue
      }
      CORE_WELLTAP -
      ENDCAP* {
        set tap_area [expr {$tap_area + $area}]
      }
      CORE* {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
          incr slvt_cells
        }
        # hold buffers keep the repair's name prefix, under any hierarchy
        if {[regexp $hold_pattern [lindex [split [$inst getName] /] end]]} {
          incr hold_cells
          set hold_area [expr {$hold_area + $area}]
        }
      }
      default {
        error "$path: [$inst getName] is a [$master getType] cell, which is neither a standard cell nor a macro"
      }
    }
  }

  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  if {$core_area <= 0} {
    error "$path has no core area"
  }
  if {$cells == 0} {
    error "$path holds no standard cells"
  }
  return [dict create path $path name [$block getName] cells $cells slvt_cells $slvt_cells cell_area $cell_area \
    hold_cells $hold_cells hold_area $hold_area tap_area $tap_area macros $macros core_area $core_area \
    unplaced $unplaced]
}

# The nodelet database and the tile database; the tile places the nodelet as a block of the same name.
proc levels {} {
  set nodelet [census $::env(NODELET_DB)]
  set tile [census $::env(TILE_DB)]
  set name [dict get $nodelet name]
  if {![dict exists $tile macros $name]} {
    error "[dict get $tile path] places no instance of $name"
  }
  return [list $nodelet $tile [llength [dict get $tile macros $name]]]
}

proc figure {name value} {
  puts [format "FIGURE %s %.2f" $name $value]
}

# Cells and flops of a database by unit, for the size table of the specification. Synthesis keeps the
# hierarchy only in the names of flops, clock gates and macros (instances are named u_ and generate blocks
# g_), so its other cells count as one group, and the cells that later stages insert are grouped by the
# prefix of their names.
proc units {path depth} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set scope [lrange [split $name .] 0 end-1]
    if {$type in {CORE_TIEHIGH CORE_TIELOW}} {
      set unit ties
    } elseif {[regexp {^_\d+_$} $name]} {
      set unit "synthesis logic"
    } elseif {[regexp {^[ug]_} $name] && [llength $scope]} {
      set unit [join [lrange $scope 0 [expr {$depth - 1}]] .]
    } elseif {[string match {*$*} $name] || [regexp {^[ug]_} $name]} {
      set unit "top level"
    } elseif {[regexp {^([A-Za-z_]*[A-Za-z])} $name -> prefix]} {
      set unit "inserted $prefix"
    } else {
      set unit inserted
    }
    dict update counts $unit entry {
      dict incr entry cells
      dict incr entry flops [regexp {^(DFF|SDF)} [$master getName]]
    }
  }
  return $counts
}
