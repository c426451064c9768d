# Opens the layout named by LAYOUT: a database, or a DEF over the kit's LEFs.
set layout $::env(LAYOUT)
if {[file extension $layout] eq ".def"} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach lef [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef $lef_dir/fakeram*.lef] {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok text} {
  global failures
  puts [format "%-5s %-24s %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
  if {!$ok} {
    incr failures
  }
}

proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# area of every placed instance but fill and decap, macros and taps included, over the core
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
}

proc finish {} {
  global failures
  if {$failures} {
    puts "$failures check(s) failed"
    exit 1
  }
  exit 0
}
