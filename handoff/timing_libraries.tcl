# Only one corner is loaded, because with two the timing views of the fast corner get the slow delays.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(TIMING_CORNER)
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}

# The fast SIMPLE RVT library comes in two releases. The first in name order is the one that the flow and
# the sign-off run read.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
  }
}
foreach master {fakeram_256x128 fakeram7_64x256 fakeram7_64x28 fakeram7_256x32} {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
