set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 80}]
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 350}]
set failures 0

proc verdict {pass text} {
  global failures
  if {$pass} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

# one corner and one mode a session
# Arrivals read from pin properties are the worst over every loaded corner
# and every live clock port, so each corner and mode is measured on its own.
switch $corner {
  slow {set process SS}
  fast {set process FF}
  default {error "CLOCK_CORNER must be slow or fast, not $corner"}
}
switch $mode {
  func {set sources {dac_clk dac_clk adc_clk adc_clk}}
  shift {set sources {dac_clk scan_clk adc_clk scan_clk}}
  capture {
    # The launch and capture pulses take the functional clock's path through
    # the functional clock gate and the OR gate, as in func.
    set sources {dac_clk dac_clk adc_clk adc_clk}
  }
  default {error "CLOCK_MODE must be func, shift or capture, not $mode"}
}
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*]] 0]
  }
}
foreach master {fakeram_256x128 fakeram7_64x256 fakeram7_64x28 fakeram7_256x32} {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_db $::env(CLOCK_DB)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers {M5 M6}
set block [ord::get_db_block]

# domain sinks
# Every register and SRAM clock pin behind the controller's output belongs to
# its domain. Buffers, inverters and clock gates are passed through.
proc domain_sinks {root_pin} {
  set sinks {}
  set nets [list [$root_pin getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

set domains {}
foreach {clock controller} {dac_clk u_occ_dac adc_clk u_occ_adc} {
  set gate [$block findInst $controller.u_clock_or.u_or]
  if {$gate eq "NULL"} {
    verdict 0 "$clock: no output gate $controller.u_clock_or.u_or in the database"
    continue
  }
  set sinks [domain_sinks [$gate findITerm Y]]
  if {![llength $sinks]} {
    verdict 0 "$clock: no register behind $controller"
    continue
  }
  dict set domains $clock $sinks
}

# Every SRAM must hang on one of the two trees, or its clock goes unmeasured.
set all_sinks [concat {*}[dict values $domains]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && "[$inst getName]/clk" ni $all_sinks} {
    verdict 0 "[$inst getName]/clk is behind neither controller"
  }
}

# The clock ports get the flow's driving cell and derates, so each arrival
# includes the port's own transition and 5% of late derate.
source [file dirname [info script]]/../constraints/common.tcl
puts "database $::env(CLOCK_DB), corner $corner, mode $mode, late rising arrivals from the source port, skew limit $skew_limit ps, insertion limit $insertion_limit ps"
puts [format "%-8s %-6s %6s %10s %10s %10s  %s" domain mode sinks "min (ps)" "max (ps)" "skew (ps)" "latest sink"]

foreach {domain port} $sources {
  if {[llength [get_clocks -quiet $port]] == 0} {
    create_clock -name $port -period 1000 [get_ports $port]
  }
}

# An unclocked port still sends a data arrival through the clock gates to
# every register clock pin, so the clock ports of the other mode are tied.
foreach port {dac_clk adc_clk scan_clk} {
  if {$port ni [dict values $sources]} {
    set_case_analysis 0 [get_ports $port]
  }
}
set_propagated_clock [all_clocks]
# A routed database comes with its extracted parasitics; a placed one is
# estimated.
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  # arrivals read by get_property crash on a timing graph that read_spef
  # alone leaves unbuilt
  report_worst_slack -max
} else {
  estimate_parasitics -placement
}

foreach {domain port} $sources {
  if {![dict exists $domains $domain]} {
    continue
  }
  set earliest ""
  set latest ""
  set missing 0
  foreach name [dict get $domains $domain] {
    set pin [get_pins -quiet $name]
    set arrival [expr {[llength $pin] ? [get_property $pin arrival_max_rise] : ""}]
    if {![string is double -strict $arrival] || $arrival < -1e6 || $arrival > 1e6} {
      incr missing
      if {$missing <= 5} {
        puts "  no $port arrival at $name"
      }
      continue
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin $name
    }
  }
  set count [llength [dict get $domains $domain]]
  set label "$domain $mode $corner"
  if {$missing || $latest eq ""} {
    verdict 0 "$label: $missing of $count sinks have no arrival from $port"
    continue
  }
  set skew [expr {$latest - $earliest}]
  puts [format "%-8s %-6s %6d %10.1f %10.1f %10.1f  %s" $domain $mode $count $earliest $latest $skew $latest_pin]
  verdict [expr {$skew <= $skew_limit}] [format "%s skew %.1f ps (limit %s)" $label $skew $skew_limit]
  verdict [expr {$latest <= $insertion_limit}] [format "%s insertion %.1f ps (limit %s)" $label $latest $insertion_limit]
}

# DAC output registers
# The 50 registers that drive the DAC ports form one group on the dac_clk
# tree. The specification states no limit of its own for their spread, so it
# is reported, and held only to the domain's skew limit.
set group {}
foreach bterm [$block getBTerms] {
  if {![regexp {^dac[01]_} [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set register ""
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      set register $inst
      break
    }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  if {$register eq ""} {
    verdict 0 "[$bterm getName]: no register behind the port"
    continue
  }
  set arrival [get_property [get_pins [$register getName]/CLK] arrival_max_rise]
  if {[string is double -strict $arrival] && $arrival > -1e6 && $arrival < 1e6} {
    lappend group $arrival
  }
}
if {[llength $group] != 50} {
  verdict 0 "DAC output registers: [llength $group] of 50 have an arrival"
} else {
  set spread [expr {[tcl::mathfunc::max {*}$group] - [tcl::mathfunc::min {*}$group]}]
  verdict [expr {$spread <= $skew_limit}] [format "dac_clk output registers %s %s: 50 registers, %.1f to %.1f ps, spread %.1f ps" \
    $mode $corner [tcl::mathfunc::min {*}$group] [tcl::mathfunc::max {*}$group] $spread]
}

if {$failures} {
  puts "clock report: $failures failed"
  exit 1
}
puts "clock report: every item passed"
