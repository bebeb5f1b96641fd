set database $::env(HANDOFF_DB)
set output $::env(SCAN_CHAINS)
read_db $database
set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  foreach {pattern kind} {SDF* flop BUF* buffer HB* buffer INV* inverter AND2* and ICG* gate} {
    if {[string match $pattern $master]} {
      return $kind
    }
  }
  return other
}

# the port or controller cell behind a net, through buffers
proc source_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return none
    }
    set port [input_port $net]
    if {$port ne ""} {
      return $port
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      return none
    }
    set inst [$iterm getInst]
    if {[cell_kind $inst] ne "buffer"} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

# domain of a flop: the clock unit that its clock pin leads back to
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return none
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      return none
    }
    set driver [$iterm getInst]
    set name [$driver getName]
    foreach {pattern domain} {u_occ_dac dac u_occ_adc adc u_apb_clk_mux apb} {
      if {[regexp "^$pattern\[./\]" $name]} {
        return $domain
      }
    }
    switch [cell_kind $driver] {
      buffer - inverter {
        set net [[$driver findITerm A] getNet]
      }
      gate {
        set net [[$driver findITerm CLK] getNet]
      }
      default {
        return none
      }
    }
  }
  return none
}

set errors {}
set chains {}
set on_chain [dict create]
set index 0
while {[set out_port [$block findBTerm "scan_out\[$index\]"]] ne "NULL"} {
  set in_name "scan_in\[$index\]"
  if {[$block findBTerm $in_name] eq "NULL"} {
    lappend errors "scan_out\[$index\] has no $in_name"
    break
  }

  # walk back from scan_out to scan_in
  set path {}
  set net [$out_port getNet]
  set broken ""
  while {1} {
    if {$net eq "NULL"} {
      set broken "an unconnected input"
      break
    }
    set port [input_port $net]
    if {$port eq $in_name} {
      break
    } elseif {$port ne ""} {
      set broken "port $port"
      break
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      set broken "net [$net getName] without a driver"
      break
    }
    set inst [$iterm getInst]
    if {[llength $path] > 100000} {
      set broken "a loop at [$inst getName]"
      break
    }
    switch [cell_kind $inst] {
      flop {
        lappend path [list flop $inst]
        set net [[$inst findITerm SI] getNet]
      }
      buffer {
        set net [[$inst findITerm A] getNet]
      }
      inverter {
        lappend path [list inverter $inst]
        set net [[$inst findITerm A] getNet]
      }
      and {
        set enabled {}
        foreach pin {A B} {
          if {[source_of [[$inst findITerm $pin] getNet]] eq "scan_en"} {
            lappend enabled $pin
          }
        }
        if {[llength $enabled] != 1} {
          set broken "[$inst getName], which is not gated by scan_en"
          break
        }
        set net [[$inst findITerm [expr {$enabled eq "A" ? "B" : "A"}]] getNet]
      }
      default {
        set broken "[$inst getName] ([[$inst getMaster] getName])"
        break
      }
    }
  }
  if {$broken ne ""} {
    lappend errors "chain $index from scan_out\[$index\] stops at $broken"
    incr index
    continue
  }

  # inversions from scan_in, forward
  set parity 0
  set flops {}
  set domains {}
  set enables {}
  foreach step [lreverse $path] {
    lassign $step kind inst
    if {$kind eq "inverter"} {
      set parity [expr {1 - $parity}]
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {[dict exists $on_chain $name]} {
      lappend errors "$name is on chains [dict get $on_chain $name] and $index"
    }
    dict set on_chain $name $index
    set domain [clock_domain $inst]
    set enable [source_of [[$inst findITerm SE] getNet]]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    if {$enable ni $enables} {
      lappend enables $enable
    }
    lappend flops [list $name $parity $domain]
    set parity [expr {1 - $parity}]
  }
  if {[llength $domains] != 1 || $domains eq "none"} {
    lappend errors "chain $index has flops of the domains $domains"
  }
  if {[llength $enables] != 1} {
    lappend errors "chain $index takes its shift enable from $enables"
  }
  lappend chains [list $index $domains [lindex $enables 0] $parity $flops]
  incr index
}

# Spare flops have their clock and scan pins tied low until an ECO wires
# them, so they are left out.
foreach inst [$block getInsts] {
  if {[cell_kind $inst] eq "flop" && ![string match spare_* [$inst getName]] \
      && ![dict exists $on_chain [string map {\\ ""} [$inst getName]]]} {
    lappend errors "scan flop [$inst getName] is on no chain"
  }
}
if {[llength $chains] == 0} {
  lappend errors "no chain found"
}
if {[llength $errors]} {
  foreach message [lrange $errors 0 19] {
    puts "ERROR $message"
  }
  error "[llength $errors] scan chain errors"
}

# load is the inversion between scan_in and the flop's state, unload the one
# between its state and scan_out
set source [string map [list "[pwd]/" ""] $database]
set handle [open $output.tmp w]
puts $handle "# generated by handoff/scan_chains.tcl from $source"
puts $handle "# chain INDEX scan_in scan_out domain length shift_enable scan_out polarity, then one line per flop from scan_in to scan_out"
foreach chain $chains {
  lassign $chain index domain enable parity flops
  puts $handle [format "chain %d scan_in\[%d\] scan_out\[%d\] %s %d %s %s" $index $index $index $domain \
    [llength $flops] $enable [expr {$parity ? "inverted" : "true"}]]
  set position 1
  foreach flop $flops {
    lassign $flop name load
    set unload [expr {$parity ^ $load}]
    puts $handle [format "  %d %s load %s unload %s" $position $name \
      [expr {$load ? "inverted" : "true"}] [expr {$unload ? "inverted" : "true"}]]
    incr position
  }
  puts [format "chain %2d %s %4d flops, shift enable %s, scan_out %s" $index $domain [llength $flops] $enable \
    [expr {$parity ? "inverted" : "true"}]]
}
close $handle
file rename -force $output.tmp $output
