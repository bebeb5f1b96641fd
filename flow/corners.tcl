# Slow and fast corners in one session, for the stages that repair timing.
# The fast SIMPLE RVT library comes in two releases. The first in name order
# is the one that the platform's own flow reads. The SRAMs have a single view,
# which serves both corners under their own derate.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*]] 0]
    }
  }
  foreach master {fakeram_256x128 fakeram7_64x256 fakeram7_64x28 fakeram7_256x32} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
  }
}

proc slack_table {channel} {
  puts $channel [format "%-7s %12s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach corner {slow fast} {
    puts $channel [format "%-7s %12.1f %12.1f %12.1f %12.1f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

# cells, SLVT share and clock buffers, taps, fill and macros left out
proc cell_summary {channel} {
  set cells 0
  set slvt 0
  set clock_buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[regexp {^(clkbuf|clock_trunk)} [$inst getName]]} {
      incr clock_buffers
    }
  }
  puts $channel [format "cells %d, SLVT %d (%.1f%%), clock buffers %d" $cells $slvt [expr {100.0 * $slvt / $cells}] \
    $clock_buffers]
}
