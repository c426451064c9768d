source [file dirname [info script]]/layout.tcl

# the plan's utilization, held to the bounds given in UTILIZATION_MIN and UTILIZATION_MAX (percent)
set value [utilization $block]
set low $::env(UTILIZATION_MIN)
set high $::env(UTILIZATION_MAX)
verdict utilization [expr {$value >= $low && $value <= $high}] [format "%.1f%% (%s to %s%%)" $value $low $high]
finish
