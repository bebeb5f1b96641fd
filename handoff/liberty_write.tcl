source [file dirname [info script]]/timing_libraries.tcl
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set work $::env(TIMING_WORK)

# The model is written from the func SDC without set_driving_cell, because write_timing_model adds the
# delay of the clock port's driving cell to every arc of that clock.
set source [open $::env(TIMING_SDC)]
set undriven [open $work/undriven.sdc w]
while {[gets $source line] >= 0} {
  if {![string match set_driving_cell* $line]} {
    puts $undriven $line
  }
}
close $source
close $undriven
read_sdc $work/undriven.sdc

set corner $::env(TIMING_CORNER)

# clock-to-output arrivals at one load
# Each load is timed in a session of its own, because a load lowered after the first timing here keeps
# the delays of the higher one. The derates are left out, as write_timing_model leaves them out.
if {[info exists ::env(TIMING_LOAD)]} {
  unset_timing_derate
  set load $::env(TIMING_LOAD)
  foreach port [all_outputs] {
    set_load -pin_load $load $port
  }
  sta::find_requireds
  set channel [open $work/arrivals_$load.tsv w]
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    set row [list [get_full_name $port]]
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                      slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      lappend row [get_property $pin $property]
    }
    puts $channel [join $row \t]
  }
  close $channel
  exit
}

write_timing_model -library_name varazze_awg_func_$corner -cell_name varazze_awg $work/model.lib
set channel [open $work/model.lib]
set text [read $channel]
close $channel

# supply pins
# The writer gives the supply ports as plain input pins. They become pg_pins on the library's voltage.
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "no nom_voltage in the model"
}
set maps {}
foreach term [[ord::get_db_block] getBTerms] {
  set type [$term getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set replacement "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
  if {[regsub $pattern $text $replacement text] != 1} {
    error "supply port $name is not a plain pin of the model"
  }
  append maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);\n"
}
if {[regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$maps" text] != 1} {
  error "no place for the voltage maps"
}

# A hard macro takes the area of its outline, not the sum of its cells.
set die [[ord::get_db_block] getDieArea]
set area [format %.3f [expr {[$die dx] * [$die dy] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]]
if {[regsub {area : [0-9.]+ *\n} $text "area : $area;\n" text] != 1} {
  error "no area in the model"
}

# clock-to-output tables
# write_timing_model gives each output the late arrival only, and its driver at the outside load without the
# wire to the pin. Both models take their tables from the arrivals timed at each load instead: the late model
# from the longest paths and the early model from the shortest.
set loads $::env(TIMING_LOADS)
foreach load $loads {
  set channel [open $work/arrivals_$load.tsv]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    dict set arrivals [lindex $fields 0] $load [lrange $fields 1 end]
  }
  close $channel
}
set axis [join [lmap load $loads {format %.5f $load}] ", "]
set columns {
  late {cell_rise 0 rise_transition 4 cell_fall 1 fall_transition 5}
  early {cell_rise 2 rise_transition 6 cell_fall 3 fall_transition 7}
}
# Output pins get no capacitance of their own, because the timed tables already hold the block's side of the net.
regsub -all {(pin\("[^"]+"\) \{\s*direction : output;\s*capacitance : )[0-9.]+;} $text {\10.0000;} text
set templates [regsub -all {(variable_1 : total_output_net_capacitance;\s*index_1\(")[^"]*} $text "\\1$axis" text]
if {$templates == 0} {
  error "no load template in the model"
}
set pattern {pin\("([^"]+)"\) \{\s*direction : output;\s*capacitance : [0-9.]+;\s*timing\(\) \{\s*related_pin : "[^"]+";\s*timing_type : rising_edge;((?:\s*\w+\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("[^"]*"\);\s*\}){4})}
set places [lreverse [regexp -all -inline -indices $pattern $text]]
set arcs [expr {[llength $places] / 3}]
if {$arcs == 0 || $arcs != [regexp -all {timing_type : rising_edge;} $text]} {
  error "$arcs of [regexp -all {timing_type : rising_edge;} $text] clock-to-output arcs have the expected form"
}
set table_pattern {%s\((\w+)\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\);}
dict for {side column} $columns {
  set model $text
  foreach {tables name whole} $places {
    set port [string range $model {*}$name]
    if {![dict exists $arrivals $port]} {
      error "no arrival timed at $port"
    }
    set body [string range $model {*}$tables]
    foreach {table index} $column {
      if {![regexp [format $table_pattern $table] $body found template written values]} {
        error "no $table table at $port"
      }
      set timed {}
      foreach load $loads {
        set value [lindex [dict get $arrivals $port $load] $index]
        if {![string is double -strict $value] || abs($value) > 1e6} {
          error "no $side arrival at $port for $table at $load fF"
        }
        dict set timed [format %.5f $load] [format %.5f $value]
      }

      # The timed arrival adds the wire to the pin, which at the largest load can reach 11 ps, so only a gross
      # difference from write_timing_model is an error.
      if {$side eq "late" && [string match cell_* $table]} {
        set shared 0
        foreach load [split $written ,] theirs [split $values ,] {
          set load [format %.5f [string trim $load]]
          if {[dict exists $timed $load]} {
            incr shared
            if {abs([dict get $timed $load] - $theirs) > 20.0} {
              error "$port $table timed [dict get $timed $load] ps against $theirs ps from write_timing_model"
            }
          }
        }
        if {$shared < 2} {
          error "the $table table at $port shares fewer than two loads with $loads"
        }
      }
      set timed [dict values $timed]
      set replacement "$table\($template\) \{\n          index_1(\"$axis\");\n          values(\"[join $timed ,]\");"
      set body [string map [list $found $replacement] $body]
    }
    set model [string replace $model {*}$tables $body]
  }
  dict set models $side $model
}

set header "/* generated by handoff/liberty_write.tcl from [file tail $::env(HANDOFF_DB)] (sha256\
$::env(TIMING_DB_SHA256)) and [file tail $::env(HANDOFF_SPEF)] with [file tail $::env(TIMING_SDC)] less\
set_driving_cell, mode func at $corner"
set early [regsub "library \\(varazze_awg_func_$corner\\)" [dict get $models early] "library (varazze_awg_func_${corner}_early)"]
if {$early eq [dict get $models early]} {
  error "no library varazze_awg_func_$corner in the model"
}
set channel [open $::env(TIMING_LIBERTY) w]
puts $channel "$header, late clock-to-output, for read_liberty -max */"
puts -nonewline $channel [dict get $models late]
close $channel
set channel [open $::env(TIMING_EARLY_LIBERTY) w]
puts $channel "$header, early clock-to-output, for read_liberty -min */"
puts -nonewline $channel $early
close $channel
