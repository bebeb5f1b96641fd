set work $::env(TIMING_WORK)

# boundary constraints
# Both sides read the func SDC without internal objects, driving cells and derates, because the model has no
# inside and write_timing_model drops the derates and was run without driving cells.
set source [open $::env(TIMING_SDC)]
set boundary [open $work/boundary.sdc w]
set command ""
while {[gets $source line] >= 0} {
  append command $line \n
  if {[string index $line end] eq "\\" || ![info complete $command]} {
    continue
  }
  if {![regexp {get_cells|get_pins|get_lib_cells|^\s*(set_driving_cell|set_timing_derate|current_design)} $command]} {
    puts -nonewline $boundary $command
  }
  set command ""
}
close $source
close $boundary

if {$::env(TIMING_SIDE) eq "flat"} {
  source [file dirname [info script]]/timing_libraries.tcl
  read_verilog $::env(TIMING_NETLIST)
  link_design varazze_awg
  read_spef $::env(TIMING_SPEF)
} else {
  read_liberty -max $::env(TIMING_LIBERTY)
  read_liberty -min $::env(TIMING_EARLY_LIBERTY)

  # wrapper with the block's ports, so that the SDC finds them by name
  set channel [open $::env(TIMING_LIBERTY)]
  set text [read $channel]
  close $channel
  set ranges {}
  foreach {match name direction} [regexp -all -inline {\spin\("([^"]+)"\) \{\s*direction : (\w+);} $text] {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus index]} {
      dict lappend ranges $bus $index
      dict set directions $bus $direction
    } else {
      dict set ranges $name {}
      dict set directions $name $direction
    }
  }
  set wrapper [open $work/wrapper.v w]
  puts $wrapper "module varazze_awg_model ([join [dict keys $ranges] {, }]);"
  dict for {name indices} $ranges {
    set width [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    puts $wrapper "  [dict get $directions $name] $width$name;"
  }
  puts $wrapper "  varazze_awg block ([join [lmap name [dict keys $ranges] {string cat .$name ($name)}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $work/wrapper.v
  link_design varazze_awg_model
}

read_sdc $work/boundary.sdc
set ports [open $::env(TIMING_PORTS) w]
foreach port [get_ports *] {
  set net [get_nets -quiet [get_full_name $port]]
  set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] : -1}]
  puts $ports [join [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min] $loads] \t]
}
close $ports
