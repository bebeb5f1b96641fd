set here [file dirname [file normalize [info script]]]

# inputs
foreach name {PATHS_DB PATHS_SPEF PATHS_CORNER PATHS_MODE PATHS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set database $::env(PATHS_DB)
set spef $::env(PATHS_SPEF)
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
if {$corner ni {SS FF}} {
  error "PATHS_CORNER must be SS or FF, not $corner"
}
if {$mode ni {func shift capture}} {
  error "PATHS_MODE must be func, shift or capture, not $mode"
}
set sdc [file normalize $here/../constraints/$mode.sdc]
foreach file [list $database $spef $sdc] {
  if {![file isfile $file] || ![file readable $file]} {
    error "cannot read $file"
  }
}

# corner libraries, design and parasitics
set ::env(TIMING_CORNER) $corner
source $here/../handoff/timing_libraries.tcl
if {[string match *.odb $database]} {
  if {[info commands read_db] eq ""} {
    error "$database is a database, which only openroad reads"
  }
  read_db $database
} else {
  read_verilog $database
  link_design varazze_awg
}
read_spef $spef

# A few drivers have no parasitics because nothing reads them (unread ports, the tree's dummy loads). Many more
# mean that the SPEF belongs to another database.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "unparsed parasitic annotation report: $annotation"
}
set nets [llength [get_nets *]]
if {$unannotated > 0.01 * $nets} {
  error "$spef gives no parasitics to $unannotated drivers, in a design of $nets nets"
}

# mode constraints after the tree
set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
# The port budgets of the SDC ask for clock arrivals, after which the timer keeps each net's reduced model and
# misses the output loads set later. Reading the parasitics again rebuilds it, as sign-off does.
read_spef $spef

# path report parsing
# A path is split at "data arrival time" into its launch and capture parts. Every line must be a pin or a known
# label, so a report that changes its layout stops the script instead of giving wrong sums. A port's external
# delay carries the edge of its transition, as pins do.
set launch_labels {{clock * (rise edge)} {clock * (fall edge)} {clock source latency} {clock network delay (*)}
  {input external delay} {time given to startpoint}}
set capture_labels {{clock * (rise edge)} {clock * (fall edge)} {clock source latency} {clock network delay (*)}
  {clock reconvergence pessimism} {clock uncertainty} {inter-clock uncertainty} {library setup time}
  {library hold time} {library recovery time} {library removal time} {clock gating setup time}
  {clock gating hold time} {output external delay} max_delay min_delay {time borrowed from endpoint}}

proc known_label {label patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $label]} {
      return 1
    }
  }
  return 0
}

proc parse_path {text side} {
  set path [dict create text $text cell 0.0 wire 0.0 drivers 0 launch_clock 0.0 capture_clock 0.0 crpr 0.0 \
    launch_sum 0.0 endpoint ""]
  set part header
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [regexp {^-+$} [string trim $line]]} {
      continue
    }
    switch $part {
      header {
        if {[regexp {^Startpoint: (\S+)} $line -> name]} {
          dict set path startpoint $name
        } elseif {[regexp {^Endpoint: \S+} $line]} {
          continue
        } elseif {[regexp {^Path Group: (.+)$} $line -> name]} {
          dict set path group $name
        } elseif {[regexp {^Path Type: (\S+)} $line -> type]} {
          if {$type ne $side} {
            error "path of type $type in the $side report"
          }
        } elseif {[regexp {^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$} [string trim $line]]} {
          set part launch
        } elseif {![regexp {^\s+\(.*\)$} $line]} {
          error "unparsed header line: $line"
        }
      }
      launch {
        if {[regexp {^\s*(-?[0-9.]+)\s+data arrival time$} $line -> time]} {
          dict set path arrival $time
          set part capture
        } elseif {[regexp {^(.*\S)\s+[\^v] (\S+) \((.+)\)$} $line -> numbers pin cell]} {
          set fields [lrange $numbers 0 end-2]
          lassign [lrange $numbers end-1 end] delay time
          foreach number $numbers {
            if {![string is double -strict $number]} {
              error "unparsed pin line: $line"
            }
          }
          # driver pins carry fanout and load, input pins and output ports only a slew
          if {[llength $fields] == 3} {
            dict set path cell [expr {[dict get $path cell] + $delay}]
            dict incr path drivers
          } elseif {[llength $fields] == 1} {
            dict set path wire [expr {[dict get $path wire] + $delay}]
          } else {
            error "pin line with [llength $fields] leading fields: $line"
          }
          dict set path launch_sum [expr {[dict get $path launch_sum] + $delay}]
          dict set path endpoint $pin
          dict lappend path points [list $pin $cell $delay [llength $fields]]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v] )?(\S.*)$} $line -> delay time label]
                  && [known_label $label $::launch_labels]} {
          if {[dict exists $path points]} {
            error "launch clock line inside the data path: $line"
          }
          if {[string match {clock source latency} $label] || [string match {clock network delay*} $label]} {
            dict set path launch_clock [expr {[dict get $path launch_clock] + $delay}]
          }
          dict set path launch_sum [expr {[dict get $path launch_sum] + $delay}]
        } else {
          error "unparsed launch line: $line"
        }
      }
      capture {
        if {[regexp {^\s*(-?[0-9.]+)\s+data required time$} $line -> time]} {
          dict set path required $time
          set part summary
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v] )?(\S.*)$} $line -> delay time label]
                  && [known_label $label $::capture_labels]} {
          if {[string match {clock source latency} $label] || [string match {clock network delay*} $label]} {
            dict set path capture_clock [expr {[dict get $path capture_clock] + $delay}]
          } elseif {$label eq "clock reconvergence pessimism"} {
            dict set path crpr $delay
          }
        } elseif {![regexp {^\s*-?[0-9.]+\s+[\^v] \S+ \(.+\)$} $line]} {
          error "unparsed capture line: $line"
        }
      }
      summary {
        if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
          dict set path slack $slack
          set part done
        } elseif {![regexp {^\s*-?[0-9.]+\s+data (required|arrival) time$} $line]} {
          error "unparsed summary line: $line"
        }
      }
      done {
        error "line after the slack: $line"
      }
    }
  }
  if {$part ne "done"} {
    error "path report ends in its $part part"
  }
  foreach key {startpoint arrival required slack} {
    if {![dict exists $path $key]} {
      error "path report without its $key"
    }
  }

  # The line delays must add up to the arrival, or a line was missed.
  set launch_sum [dict get $path launch_sum]
  if {abs($launch_sum - [dict get $path arrival]) > 0.001 * [llength [split $text \n]] + 0.01} {
    error "[dict get $path endpoint]: line delays add up to $launch_sum, not the arrival [dict get $path arrival]"
  }
  set check [expr {$side eq "max" ? [dict get $path required] - [dict get $path arrival] \
                                  : [dict get $path arrival] - [dict get $path required]}]
  if {abs($check - [dict get $path slack]) > 0.002} {
    error "[dict get $path endpoint]: slack [dict get $path slack] is not required less arrival ($check)"
  }

  # The capture clock includes the pessimism credit. A positive skew costs slack on either side.
  set capture [expr {[dict get $path capture_clock] + [dict get $path crpr]}]
  set launch [dict get $path launch_clock]
  dict set path skew [expr {$side eq "max" ? $launch - $capture : $capture - $launch}]
  dict set path levels [expr {max(0, [dict get $path drivers] - 1)}]
  set buffers 0
  foreach point [lrange [dict get $path points] 1 end] {
    lassign $point pin cell delay fields
    if {$fields == 3 && [regexp {^(BUF|HB)} $cell]} {
      incr buffers
    }
  }
  dict set path buffers $buffers
  set terms [list cell [dict get $path cell] wire [dict get $path wire] skew [expr {abs([dict get $path skew])}]]
  set dominant cell
  foreach {term value} $terms {
    if {$value > [dict get $terms $dominant]} {
      set dominant $term
    }
  }
  dict set path dominant $dominant
  return $path
}

# worst paths by side
set path_count 3
foreach {side check} {max setup min hold} {
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count [expr {2 * $path_count}] -endpoint_path_count 1 -sort_by_slack \
    -format full -fields {slew cap fanout input_pins} -digits 3
  set report [sta::redirect_string_end]
  set blocks [lrange [split [string map [list "\nStartpoint: " "\x01Startpoint: "] \n$report] \x01] 1 end]
  if {![llength $blocks]} {
    error "$mode $corner: the $check report holds no path"
  }

  set paths {}
  set endpoints {}
  foreach block $blocks {
    set path [parse_path [string trimright $block] $side]
    if {[dict get $path endpoint] in $endpoints} {
      continue
    }
    lappend endpoints [dict get $path endpoint]
    lappend paths $path
    if {[llength $paths] == $path_count} {
      break
    }
  }
  set worst [sta::worst_slack -$side]
  if {abs([dict get [lindex $paths 0] slack] - $worst) > 0.01} {
    error "$check: worst path slack [dict get [lindex $paths 0] slack] differs from the timer's $worst"
  }
  dict set worst_slack $check $worst
  dict set listed $check $paths
}

# report
set out [open $::env(PATHS_OUT) w]
puts $out "mode $mode, corner $corner, database [file normalize $database], parasitics [file normalize $spef]"
puts $out "The dominant part of a path is the largest in magnitude of its data-path cell delay, its data-path wire delay\
and its clock skew."
puts $out "Times are in ps. Cell adds the data path's cell arcs, clock to output included, and wire its net delays.\
Skew is the capture clock arrival, pessimism credit included, less the launch arrival, signed so that a positive skew\
costs slack, and it is zero where the constraint ignores clock latency. Levels count the cells of the data path after\
its startpoint, buffers included, and buffers count those among them."
foreach check {setup hold} {
  set paths [dict get $listed $check]
  puts $out ""
  puts $out [format "worst %s %.3f ps, %d paths with distinct endpoints" $check [dict get $worst_slack $check] \
    [llength $paths]]
  puts $out [format "%-5s %4s %9s %8s %8s %8s %6s %7s %-8s %-12s %s" side rank slack cell wire skew levels buffers \
    dominant group "startpoint -> endpoint"]
  set rank 0
  foreach path $paths {
    incr rank
    puts $out [format "%-5s %4d %9.1f %8.1f %8.1f %8.1f %6d %7d %-8s %-12s %s -> %s" $check $rank [dict get $path slack] \
      [dict get $path cell] [dict get $path wire] [dict get $path skew] [dict get $path levels] [dict get $path buffers] \
      [dict get $path dominant] [string map {" " _} [dict get $path group]] [dict get $path startpoint] \
      [dict get $path endpoint]]
  }
  if {[llength $paths] < $path_count} {
    puts $out "only [llength $paths] constrained endpoints"
  }
}
foreach check {setup hold} {
  set rank 0
  foreach path [dict get $listed $check] {
    incr rank
    puts $out ""
    puts $out "$check path $rank"
    puts $out [dict get $path text]
  }
}
close $out
puts [format "worst paths %s %s: setup %.3f ps, hold %.3f ps, written to %s" $mode $corner \
  [dict get $worst_slack setup] [dict get $worst_slack hold] $::env(PATHS_OUT)]
