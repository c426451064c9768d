source [file dirname [info script]]/layout.tcl

# SLVT cells over all standard cells, taps, fill and decap aside
set limit 28.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
verdict slvt_share [expr {$cells > 0 && $share <= $limit}] [format "%.1f%% of %d cells (at most %.0f%%)" $share $cells $limit]
finish
