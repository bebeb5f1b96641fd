set platform_dir $::env(FLOW_HOME)/platforms/asap7

source [file dirname [info script]]/corners.tcl

read_db $::env(FLOW_BUILD)/$::env(FLOW_INPUT)
source [file dirname [info script]]/settings.tcl
read_constraints
set db [ord::get_db]
set block [ord::get_db_block]

# SLVT controller gates
foreach inst [$block getInsts] {
  if {![regexp {^u_(occ_dac|occ_adc|apb_clk_mux)\.} [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  if {[regexp {^(ICG|OR2|AO22)\S*_ASAP7_75t_R$} [$master getName]]} {
    $inst swapMaster [$db findMaster [regsub {_R$} [$master getName] _SL]]
  }
}
# The adc controller's OR gate drives its tree's root buffer directly, about
# 30 um away: a separate buffer behind it cost 24 ps of shift insertion (run c2).
[$block findInst u_occ_adc.u_clock_or.u_or] swapMaster [$db findMaster OR2x6_ASAP7_75t_SL]

# clock wires on M5 and M6
set_wire_rc -clock -layers {M5 M6}
estimate_parasitics -placement

# SRAM clock pins
# The tree builder puts macro sinks on a tree of their own, balanced apart
# from the registers, so the SRAM clock pins are taken off before the tree.
# Afterwards each gets a leaf buffer of its own at its pin, fed from the net
# that feeds the nearest register leaf of its domain.
set register_domain {}
foreach root {clk_dac clk_adc} {
  foreach iterm [[$block findNet $root] getITerms] {
    dict set register_domain [[$iterm getInst] getName] $root
  }
}
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin [[$pin getNet] getName]
  $pin disconnect
}

# trunks
# The tree builder puts each root buffer at the centre of its sinks and
# leaves the wire from the port or controller to it unbuffered (118 ps at
# the dac_clk port alone), and it moves the controller's OR gate away from
# its clock gates. The trunk buffers are placed here and held with the
# controller cells while the tree is built. Only the nets behind the
# controllers and the APB mux get a tree, because a tree on a trunk net added
# two more buffers (56 ps) ahead of the dac_clk controller.
proc trunk_buffer {net name x y {loads {}}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] $name]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  if {![llength $loads]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $buffer
}

proc location {object} {
  set box [$object getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set held {}
lassign [location [lindex [[$block findBTerm dac_clk] getBPins] 0]] pin_x pin_y
lassign [location [$block findInst u_occ_dac.u_clock_or.u_or]] gate_x gate_y
lappend held [trunk_buffer [[$block findBTerm dac_clk] getNet] clock_trunk_dac_1 \
  [expr {($pin_x + $gate_x) / 2}] [expr {($pin_y + $gate_y) / 2}]]
lappend held [trunk_buffer [[$block findBTerm dac_clk] getNet] clock_trunk_dac_0 [expr {$pin_x - 3}] $pin_y]

# A chain of buffers, one at the start point and then one about every 80 um
# on the straight line to the end point, each driving the next. The last
# buffer drives the given loads, or every input on the net. At 50 um the
# 120 um scan_clk chain took three buffers and 173 ps from the pin to the
# controller's output (run c2).
proc trunk_chain {net name x0 y0 x1 y1 {loads {}}} {
  set steps [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / 80.0)))}]
  set buffers {}
  for {set step $steps} {$step > 0} {incr step -1} {
    set fraction [expr {($step - 1.0) / $steps}]
    set buffer [trunk_buffer $net ${name}_[expr {$step - 1}] [expr {$x0 + ($x1 - $x0) * $fraction}] \
      [expr {$y0 + ($y1 - $y0) * $fraction}] $loads]
    lappend buffers $buffer
    set loads [list [$buffer findITerm A]]
  }
  return $buffers
}

# The scan_clk pin stands above the dac_clk controller, and the adc_clk
# controller, about 120 um away, gets a chain of its own.
lassign [location [lindex [[$block findBTerm scan_clk] getBPins] 0]] pin_x pin_y
lappend held [trunk_buffer [[$block findBTerm scan_clk] getNet] clock_trunk_scan_0 $pin_x [expr {$pin_y - 3}]]
set scan_gate [$block findInst u_occ_adc.u_scan_gate.u_icg]
lassign [location $scan_gate] gate_x gate_y
lappend held {*}[trunk_chain [$block findNet clock_trunk_scan_0_out] clock_trunk_scan_adc $pin_x [expr {$pin_y - 3}] \
  $gate_x $gate_y [list [$scan_gate findITerm CLK]]]
# The first buffer of the chain shares its start point with clock_trunk_scan_0.
set first [$block findInst clock_trunk_scan_adc_0]
$first setLocation [ord::microns_to_dbu [expr {$pin_x + 2}]] [ord::microns_to_dbu [expr {$pin_y - 3}]]

# The adc_clk pin is on the east edge, about 100 um from its controller.
lassign [location [lindex [[$block findBTerm adc_clk] getBPins] 0]] pin_x pin_y
set functional_gate [$block findInst u_occ_adc.u_functional_gate.u_icg]
lassign [location $functional_gate] gate_x gate_y
lappend held {*}[trunk_chain [[$block findBTerm adc_clk] getNet] clock_trunk_adc_in [expr {$pin_x - 3}] $pin_y $gate_x $gate_y]

detailed_placement

foreach inst [$block getInsts] {
  if {[regexp {^u_(occ_dac|occ_adc|apb_clk_mux)\.} [$inst getName]] && ![[$inst getMaster] isSequential]} {
    lappend held $inst
  }
}
foreach inst $held {
  $inst setPlacementStatus FIRM
}

# tree
repair_clock_inverters
clock_tree_synthesis -clk_nets {clk_dac clk_adc clk_apb} \
  -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -root_buf BUFx12_ASAP7_75t_SL \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 50 -balance_levels -apply_ndr none

# leaf nets by domain
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set domain ""
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[dict exists $register_domain $name]} {
      set domain [dict get $register_domain $name]
    }
  }
  if {$driver ne "" && $domain ne "" && [string match clkbuf_leaf_* [[$driver getInst] getName]]} {
    dict lappend leaves $domain $driver
  }
}

foreach {pin root} $sram_clocks {
  set box [$pin getBBox]
  set pin_x [$box xCenter]
  set pin_y [$box yCenter]
  # The buffer joins the net that feeds a register leaf, at the same depth as
  # the leaf buffers. Of those nets it takes the one whose driver is nearest,
  # since the wire from that driver is unbuffered: from the driver of the
  # nearest leaf it was 89 um long for u_cap_ram1 (run c2).
  set best ""
  foreach driver [dict get $leaves $root] {
    set feed [[[$driver getInst] findITerm A] getNet]
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
      }
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_SL] clkbuf_[[$pin getInst] getName]]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_[[$pin getInst] getName]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[[$best getInst] findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "%s clk fed beside %s, its feed's driver %.1f um away" [[$pin getInst] getName] [[$best getInst] getName] \
    [ord::dbu_to_microns $best_distance]]
}

foreach inst $held {
  $inst setPlacementStatus PLACED
}

# slow clock nets
# The tree builder leaves some leaves wider than its clustering diameter and,
# where a domain's sinks spread far, tree nets of 100 um with up to 13 leaf
# buffers on one BUFx12. On run r7's trees the three leaves whose farthest
# sink lay 51 to 62 um from the driver read 55.7 to 68.3 ps at extraction, and
# the three adc tree nets that reached 100 to 119 um read 100.1 to 199.5 ps.
# Extraction read leaves up to 1.6 times and tree nets up to 1.2 times these
# placement estimates, so leaves are bounded by reach as well as slew, and the
# bounds keep every net under the ECO stage's 55 ps at a leaf and 90 ps in the
# tree. A tree net can stay slow with no far load once copies below it load
# it, so a slow net's BUFx12 driver also becomes a BUFx16f. A bound of 65 ps
# split so many nets that their copies loaded the dac root, and the dac skew
# rose from 41.2 to 69.1 ps at this stage (runs c6 and c7).
source [file dirname [info script]]/clock_nets.tcl
set_propagated_clock [all_clocks]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set slow [slow_clock_nets 45.0 45.0 75.0 stdout]
  if {![llength $slow]} {
    break
  }
  foreach net $slow {
    split_clock_net $net clkbuf_split stdout
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [[$driver getMaster] getName] eq "BUFx12_ASAP7_75t_SL" && \
        [[[$driver findITerm A] getNet] getSigType] eq "CLOCK"} {
        $driver swapMaster [$db findMaster BUFx16f_ASAP7_75t_SL]
        puts "[$driver getName]: BUFx16f for [$net getName]"
      }
    }
  }
  detailed_placement
}

# legalize the tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# The port budgets refer to the register nearest the mean clock arrival, which
# exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "before repair"
slack_table stdout

# setup and hold repair
# Hold is repaired to 20 ps because sign-off, on extracted parasitics, reads
# it a little worse than placement estimates do.
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 50
repair_timing -hold -hold_margin 20 -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# trunk rule
# The trunk nets, from the dac_clk, adc_clk and scan_clk ports to the
# controllers, get double width and spacing on M5 to M7.
create_ndr -name clock_trunk -spacing {M5:M7 0.064} -width {M5:M7 0.064}
foreach port {dac_clk adc_clk scan_clk} {
  set trunk [[$block findBTerm $port] getNet]
  while {$trunk ne ""} {
    $trunk setNonDefaultRule [$block findNonDefaultRule clock_trunk]
    set next ""
    foreach iterm [$trunk getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match clock_trunk_* [$inst getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set trunk $next
  }
}

# Tree nets that span over 90 um take the same rule, since their wire sets
# their slew and placement estimates read it low. The 126 um adc net
# clknet_2_0_0_clk_adc read 71.1 ps here and 90.7 ps at extraction (run c6).
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  if {[clock_net_reach $net] > 90.0} {
    $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
    puts [format "%s: clock_trunk rule, %.1f um" [$net getName] [clock_net_reach $net]]
  }
}

global_connect
write_db $::env(FLOW_BUILD)/6_cts.odb
write_sdc $::env(FLOW_BUILD)/6_cts.sdc

# summary
set reports $::env(FLOW_BUILD)/reports
set report [open $reports/cts.txt w]
slack_table $report
cell_summary $report
close $report
set report [open $reports/cts_clock_nets.txt w]
clock_net_table $report "after the clock tree stage, placement estimates"
close $report
