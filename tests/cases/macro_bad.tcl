read_db $::env(MACRO_CASE_DB)
set check [file normalize [file dirname [info script]]/../../flow/check_macros.tcl]
set misses 0

proc run_check {} {
  if {[catch {uplevel #0 [list source $::check]} message]} {
    return $message
  }
  return ""
}

# One macro is changed, the check must stop with the expected message, and
# the macro is put back. The database must pass before the cases and after
# each one, so that every stop comes from its own change.
proc try_case {case name change expected} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "$name is not in the database"
  }
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  apply [list {inst x y} $change] $inst $x $y
  $inst setPlacementStatus $status

  set message [run_check]
  if {$message eq ""} {
    puts "$case: NOT STOPPED"
    incr ::misses
  } elseif {![regexp $expected $message]} {
    puts "$case: stopped for another reason: $message"
    incr ::misses
  } else {
    puts "$case: stopped: $message"
  }

  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  set message [run_check]
  if {$message ne ""} {
    error "$name is still stopped after case $case: $message"
  }
}

set message [run_check]
if {$message ne ""} {
  error "the unchanged database is stopped: $message"
}
puts "unchanged: passes"

# the west segment memory one micron over the core's west edge
try_case off_core u_seg_ram0.u_mem {
  set core [[ord::get_db_block] getCoreArea]
  $inst setLocation [expr {[$core xMin] - [ord::microns_to_dbu 1.0]}] $y
} {^macro u_seg_ram0\.u_mem is not fixed inside the core$}

# the sequence table on the plan memory's corner
try_case overlap u_seq_ram.u_mem {
  $inst setLocation {*}[[[ord::get_db_block] findInst u_plan_ram.u_mem] getLocation]
} {^macros u_(plan_ram\.u_mem and u_seq_ram|seq_ram\.u_mem and u_plan_ram)\.u_mem overlap$}

# the second capture memory upside down
try_case orientation u_cap_ram1.u_mem {
  $inst setOrient MX
} {^macro u_cap_ram1\.u_mem has orientation MX$}

if {$misses} {
  error "macro_bad: $misses of 3 cases not stopped"
}
puts "macro_bad: all 3 cases stopped"
