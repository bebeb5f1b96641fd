source [file dirname [info script]]/open.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# Every flop outside the reset synchronizers and the clock controllers
# becomes a scan flop. The flow's scan_replace does not work on this kit, so
# each one is rebuilt on its scan twin with the same name and nets. SDFH has
# only QN, like DFFHQN, so the chains invert at every stage.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

# shift enables
# The dac and adc flops take SE from their controller, which raises it only
# once the functional clock has stopped. The APB flops take scan_en, since
# their clock mux leaves apb_clk as soon as scan_mode rises.
set shift_enable [dict create apb_clk $scan_enable]
foreach {clock unit} {dac_clk dac adc_clk adc} {
  set gate [$block findInst u_occ_$unit.u_shift_and]
  if {$gate eq "NULL"} {
    error "no shift enable gate u_occ_$unit.u_shift_and"
  }
  set output [$gate findITerm Y]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block ${unit}_scan_shift]
  }
  dict set shift_enable $clock [$output getNet]
}
set flop_domain [dict create]
foreach clock {dac_clk adc_clk apb_clk} {
  foreach register [all_registers -clock $clock -cells] {
    set name [[sta::sta_to_db_inst $register] getName]
    if {[dict exists $flop_domain $name]} {
      error "$name is clocked by [dict get $flop_domain $name] and $clock"
    }
    dict set flop_domain $name $clock
  }
}
set swapped 0
set kept 0
set by_domain [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_(rst|occ)_(apb|dac|adc)[./]} $name]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
    error "$name: [$master getName] has no scan twin"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  if {![dict exists $flop_domain $name]} {
    error "$name has no functional clock"
  }
  [$scan_flop findITerm SE] connect [dict get $shift_enable [dict get $flop_domain $name]]
  dict incr by_domain [dict get $flop_domain $name]
  incr swapped
}
global_connect
puts "scan flops $swapped, flops left off the chains $kept"
dict for {clock count} $by_domain {
  puts "shift enable of $count $clock flops: [[dict get $shift_enable $clock] getName]"
}

write_db $::env(FLOW_BUILD)/4_scan.odb
