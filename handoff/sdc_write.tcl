source [file dirname [info script]]/timing_libraries.tcl
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set work $::env(TIMING_WORK)
set writer [file normalize [info script]]

# exception sources
# Every exception that the mode SDC sets is logged with the file and line that set it and with its objects by
# name, so that sdc_resolve.py can point each written exception at the comment that gives its reason.
set exception_log [open $work/exceptions.tsv w]

proc object_names {word} {
  set names {}
  foreach item $word {
    if {![regexp {^_[0-9a-f]+_p_(Instance|Pin|Port|Clock|Net)$} $item -> kind]} {
      return ""
    }
    set kind [dict get {Instance cell Pin pin Port port Clock clock Net net} $kind]
    lappend names $kind:[expr {$kind eq "clock" ? [get_name $item] : [get_full_name $item]}]
  }
  return [join $names " "]
}

proc log_exception {command arguments} {
  set file ""
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] ne $::writer} {
      set file [file normalize [dict get $frame file]]
      set line [dict get $frame line]
      break
    }
  }
  if {$file eq ""} {
    error "$command was not called from an SDC file"
  }
  set fields [list $file $line $command]
  foreach word $arguments {
    set names [object_names $word]
    lappend fields [expr {$names eq "" ? $word : "@$names"}]
  }
  puts $::exception_log [join $fields \t]
}

foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
                 set_disable_timing set_clock_groups} {
  rename $command ::logged_$command
  proc $command {args} "log_exception $command \$args; uplevel 1 \[linsert \$args 0 ::logged_$command\]"
}

# mode constraints after the tree
# With clock_tree_built set, at_mean_arrival gives each port delay a reference register whose arrival the
# timer adds at this corner. Those arrivals are read below and made numbers by sdc_resolve.py.
set ::clock_tree_built 1
source $::env(TIMING_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
close $exception_log
write_sdc -no_timestamp -digits 6 $work/written.sdc

# Arrivals exist only once the timer has run, at both sides.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]

# reference arrivals
set references [open $work/references.tsv w]
set text [read [set channel [open $work/written.sdc]]]
close $channel
set names {}
foreach {match name} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  set vertex [lindex [[get_pins $name] vertices] 0]
  foreach side {min max} {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
          continue
        }
        set arrival [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
        puts $references [join [list $name $edge $clock $mark $side [sta::time_sta_ui $arrival]] \t]
      }
      $paths finish
    }
  }
}
close $references

# slack with the mode SDC as read
set ports [open $work/ports.tsv w]
foreach port [get_ports *] {
  puts $ports [join [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $ports
puts [format "worst setup %.3f hold %.3f" $setup $hold]
