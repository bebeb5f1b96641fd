# Pictures of the ECO database: the whole die as the flow draws release 1.1's,
# and a close-up of the dac1_i port register with the nets that the ECO routed
# again, each in a highlight colour of its own. Highlights need the GUI, which
# fails to write the whole die, so the script runs twice: without the GUI for
# the die and with it for the close-up.
set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/libraries.tcl
read_db $::env(ECO_BUILD)/6_final.odb
set block [ord::get_db_block]
set hide {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
if {![gui::enabled]} {
  save_image -resolution 0.1 {*}$hide -display_option [list "Instances/Physical/Fill cell" false] $::env(ECO_BUILD)/final.png
  save_image -resolution 0.25 {*}$hide -display_option [list "Instances/Physical/Fill cell" false] \
    $::env(ECO_BUILD)/final_small.png
  exit
}

# close-up
# The box holds the register, its reset gate and the spare inverter, with
# 3 um around them.
set plan [open $::env(ECO_BUILD)/reports/patch_plan.txt]
set rows [split [read $plan] \n]
close $plan
set row [lsearch -inline -regexp $rows {^dac1_i }]
if {$row eq ""} {
  error "the patch plan has no row for dac1_i"
}
lassign $row port register d_net gate spare
set gate [lindex [split $gate /] 0]
set boxes {}
foreach name [list $gate $spare] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  lappend boxes [$inst getBBox]
}
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $register} {
    lappend boxes [$inst getBBox]
  }
}
if {[llength $boxes] != 3} {
  error "no instance $register"
}
set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set margin 3.0
set area [list [expr {max(0.0, [ord::dbu_to_microns $x1] - $margin)}] [expr {max(0.0, [ord::dbu_to_microns $y1] - $margin)}] \
  [expr {[ord::dbu_to_microns $x2] + $margin}] [expr {[ord::dbu_to_microns $y2] + $margin}]]
set colour 0
foreach net [list $d_net eco_dac1_i_msb [regsub {_inv_[0-9]+$} $spare _low]] {
  select -type Net -name $net -highlight $colour
  incr colour
}
select -type Inst -name $spare -highlight 3
# Other signal and clock wires are hidden, so that the highlighted nets stand out.
save_image -area $area -resolution 0.01 {*}$hide -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $::env(ECO_BUILD)/closeup_dac1_i.png
puts "close-up of $register, $gate and $spare over $area um"
