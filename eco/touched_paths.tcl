# Slack of the paths that the offset-binary ECO touches, in functional mode
# on a routed database and its extraction: setup at the slow corner and hold
# at the fast one, into each DAC port register's D pin and from the register
# to its port.
set here [file dirname [file normalize [info script]]]
foreach name {PATHS_DB PATHS_SPEF PATHS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [list $::env(PATHS_DB) $::env(PATHS_SPEF)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
source $here/../flow/corners.tcl
read_db $::env(PATHS_DB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PATHS_SPEF)
}
set ::clock_tree_built 1
read_sdc $here/../constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc path_slack {args} {
  set path [lindex [find_timing_paths {*}$args -group_path_count 1] 0]
  if {$path eq ""} {
    error "no path: $args"
  }
  return [format %.1f [expr {[$path slack] * 1e12}]]
}

set out [open $::env(PATHS_OUT) w]
puts $out "Touched paths of $::env(PATHS_DB) with $::env(PATHS_SPEF), func mode, ps"
puts $out [format "%-8s %-46s %10s %10s %10s %10s" port register "D setup" "D hold" "out setup" "out hold"]
foreach port {dac0_i dac0_q dac1_i dac1_q} {
  set register NULL
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "u_dac.u_band[string index $port 3].u_output.dac_[string index $port 5]_q\[11\]" $name] == 0} {
      set register $name
    }
  }
  if {$register eq "NULL"} {
    error "no port register for $port\[11\]"
  }
  set d_pin [get_pins "$register/D"]
  set port_pin [get_ports "$port\[11\]"]
  puts $out [format "%-8s %-46s %10s %10s %10s %10s" $port $register \
    [path_slack -to $d_pin -path_delay max -corner slow] [path_slack -to $d_pin -path_delay min -corner fast] \
    [path_slack -to $port_pin -path_delay max -corner slow] [path_slack -to $port_pin -path_delay min -corner fast]]
}
close $out
puts [read [open $::env(PATHS_OUT)]]
