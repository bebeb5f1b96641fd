set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
suppress_message PPL 70

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram7_64x256 fakeram7_64x28 fakeram7_256x32} {
  read_lef $platform_dir/lef/$master.lef
}
source [file dirname [info script]]/libraries.tcl

read_verilog $build/1_synth.v
link_design varazze_awg

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# netlist area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "netlist cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# outline
# The outline was fixed at RTL freeze from the routed area of run r2, sized
# for 53% utilization at 1.6:1. The core is inset by four rows (20 sites).
set row_height 0.27
set site_width 0.054
set margin 1.08
set die_height 151.74
set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set core_width [expr {round((1.6 * $die_height - 2 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set core_left $margin
set core_bottom $margin
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
source [file dirname [info script]]/settings.tcl
read_constraints

# pll keep-out
# A third of the die height, rounded up to whole rows above the margin, so
# that the rows, rails and straps that end at its faces stay outside the
# square that the requirements keep out.
set keepout_side [expr {$margin + ceil(($die_height / 3 - $margin) / $row_height - 1e-6) * $row_height}]
set keepout_left [expr {$die_width - $keepout_side}]
set keepout_box [list [dbu $keepout_left] 0 [dbu $die_width] [dbu $keepout_side]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_box
}
puts [format "keep-out %.3f um square, west face at x = %.3f um" $keepout_side $keepout_left]

# macros
proc find_macro {wrapper master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "${wrapper}?u_mem" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

# The macro pins must sit on M4 tracks, so a macro is moved down to the
# next position that puts its clock pin on a track.
proc place_memory {inst x y orientation} {
  set block [ord::get_db_block]
  set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set clock_pin [[[$inst getMaster] findMTerm clk] getBBox]
  set base [expr {$origin - ([$clock_pin yMin] + [$clock_pin yMax]) / 2}]
  set y [expr {$base + int(floor(double([dbu $y] - $base) / $pitch)) * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x [microns $y]] -orientation $orientation -exact
  set box [$inst getBBox]
  puts [format "%-16s %-16s %-3s at %8.3f %8.3f to %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    $orientation [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set seg_ram0 [find_macro u_seg_ram0 fakeram_256x128]
set seg_ram1 [find_macro u_seg_ram1 fakeram_256x128]
set plan_ram [find_macro u_plan_ram fakeram7_64x256]
set seq_ram [find_macro u_seq_ram fakeram7_64x28]
set cap_ram0 [find_macro u_cap_ram0 fakeram7_256x32]
set cap_ram1 [find_macro u_cap_ram1 fakeram7_256x32]

proc width {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

# The segment memories hold the west edge and the west face of the strip
# above the keep-out, pins facing each other across the two bands.
place_memory $seg_ram0 $core_left [expr {$core_top - [height $seg_ram0]}] MY
place_memory $seg_ram1 [expr {$keepout_left - [width $seg_ram1]}] [expr {$core_top - [height $seg_ram1]}] R0

# The centre column stands midway between the segment memories' pin faces,
# so that both bands get the same area. The plan memory faces west and the
# sequence table east, so that their pin fields use different channels.
set column_x [expr {([microns [[$seg_ram0 getBBox] xMax]] + [microns [[$seg_ram1 getBBox] xMin]]) / 2}]
set pair_width [expr {[width $plan_ram] + [width $seq_ram]}]
set plan_x [expr {$column_x - $pair_width / 2}]
place_memory $plan_ram $plan_x [expr {$core_top - [height $plan_ram]}] R0
place_memory $seq_ram [microns [[$plan_ram getBBox] xMax]] [expr {$core_top - [height $seq_ram]}] MY
puts [format "centre column at x = %.3f um" $column_x]

# capture memories in the strip above the keep-out, facing each other
place_memory $cap_ram0 $keepout_left [expr {$core_top - [height $cap_ram0]}] MY
place_memory $cap_ram1 [expr {$core_right - [width $cap_ram1]}] [expr {$core_top - [height $cap_ram1]}] R0

set macros [list $seg_ram0 $seg_ram1 $plan_ram $seq_ram $cap_ram0 $cap_ram1]

# channels
# A gap of 2 to 10 um between a macro and the core edge, another macro or
# the keep-out is blocked, because the placer fills it with cells that cannot
# be routed out. Narrower gaps lie inside the 2 um halo and have no rows.
set channel_limit [dbu 10.0]
set halo [dbu 2.0]
set core [$block getCoreArea]
set obstacles {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend obstacles $keepout_box
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set channels {}
  if {$x1 - [$core xMin] > $halo && $x1 - [$core xMin] < $channel_limit} {
    lappend channels [list [$core xMin] $y1 $x1 $y2]
  }
  if {[$core xMax] - $x2 > $halo && [$core xMax] - $x2 < $channel_limit} {
    lappend channels [list $x2 $y1 [$core xMax] $y2]
  }
  if {$y1 - [$core yMin] > $halo && $y1 - [$core yMin] < $channel_limit} {
    lappend channels [list $x1 [$core yMin] $x2 $y1]
  }
  if {[$core yMax] - $y2 > $halo && [$core yMax] - $y2 < $channel_limit} {
    lappend channels [list $x1 $y2 $x2 [$core yMax]]
  }
  foreach other $obstacles {
    lassign $other ox1 oy1 ox2 oy2
    if {$oy1 < $y2 && $oy2 > $y1} {
      if {$ox1 - $x2 > $halo && $ox1 - $x2 < $channel_limit} {
        lappend channels [list $x2 [expr {max($y1, $oy1)}] $ox1 [expr {min($y2, $oy2)}]]
      }
    }
    if {$ox1 < $x2 && $ox2 > $x1} {
      if {$oy1 - $y2 > $halo && $oy1 - $y2 < $channel_limit} {
        lappend channels [list [expr {max($x1, $ox1)}] $y2 [expr {min($x2, $ox2)}] $oy1]
      }
    }
  }
  foreach channel $channels {
    odb::dbBlockage_create $block {*}$channel
    puts [format "channel blockage beside %s: %.3f %.3f %.3f %.3f" [$inst getName] \
      {*}[lmap value $channel {microns $value}]]
  }
}

# rows, halos and taps
# Rows that touch the keep-out end at its west face. That includes the row
# standing on its north face, whose lower rail would lie on the face.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > [lindex $keepout_box 0] && [$box yMin] <= [lindex $keepout_box 3]} {
    set name [$row getName]
    set site [$row getSite]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {([lindex $keepout_box 0] - $x) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
  }
}
# The halo cuts the rows 2 um around each macro. Endcaps close every row
# segment, so that short rows beside the macros keep a tap within 30 um.
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -distance 25 -halo_width_x 2 -halo_width_y 2 -row_min_width 2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > [lindex $keepout_box 0] && [$box yMin] <= [lindex $keepout_box 3]} {
    error "row [$row getName] enters the keep-out"
  }
}

# clock controllers
# The dac_clk controller sits at the branch point of its tree in the centre
# column. The adc_clk controller sits at the branch point of its tree too,
# near the centre of the adc_clk registers, which run p5 placed from x = 23 to
# 243 um around (160, 99) um. At the adc_clk pin it left scan_clk a 200 um
# trunk from the north edge, and shift insertion came to 431 ps (run c1).
# The placement stage puts their cells there.
set dac_controller_y [expr {($core_bottom + $core_top) / 2}]
odb::dbDoubleProperty_create $block dac_controller_x $column_x
odb::dbDoubleProperty_create $block dac_controller_y $dac_controller_y

set adc_low [expr {$keepout_side + 2}]
set adc_high [expr {[microns [[$cap_ram1 getBBox] yMin]] - 2}]
set adc_clk_y [expr {($adc_low + $adc_high) / 2}]
odb::dbDoubleProperty_create $block adc_controller_x [expr {$column_x + 0.42 * ($core_right - $column_x)}]
odb::dbDoubleProperty_create $block adc_controller_y [expr {$core_bottom + 0.645 * ($core_top - $core_bottom)}]

# pins
proc spread_pins {names layer side from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$side eq "north" || $side eq "south"} {
    set tracks [$grid getGridX]
    set pin_size {0.024 0.2}
  } else {
    set tracks [$grid getGridY]
    set pin_size {0.2 0.024}
  }
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [dbu [expr {$from + ($index + 0.5) * $step}]]
    set along [microns [expr {$origin + round(double($along - $origin) / $pitch) * $pitch}]]
    switch $side {
      north {set location [list $along [microns [$die yMax]]]}
      south {set location [list $along 0]}
      east {set location [list [microns [$die xMax]] $along]}
    }
    if {[$block findBTerm $name] eq "NULL"} {
      error "no port $name"
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $pin_size -force_to_die_boundary
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# The DAC words leave in band order along the south edge, each band under
# its own half of the area west of the keep-out.
set band0 [concat [bus dac0_i 12] [bus dac0_q 12] dac0_mark]
set band1 [concat [bus dac1_i 12] [bus dac1_q 12] dac1_mark]
spread_pins $band0 M5 south $core_left $column_x
spread_pins $band1 M5 south $column_x $keepout_left

set loopback [concat [bus adc_data 6] adc_clk [lrange [bus adc_data 12] 6 end]]
spread_pins $loopback M4 east $adc_low $adc_high

set scan {scan_mode scan_en}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_gap_from [expr {[microns [[$seg_ram0 getBBox] xMax]] + 2}]
set west_gap_to [expr {[microns [[$plan_ram getBBox] xMin]] - 2}]
spread_pins $scan M5 north $west_gap_from $west_gap_to

set apb [list apb_rst_n dac_rst_n adc_rst_n apb_clk apb_psel apb_penable apb_pwrite]
set apb [concat $apb [bus apb_paddr 14] [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr]
set east_gap_from [expr {[microns [[$seq_ram getBBox] xMax]] + 2}]
set east_gap_to [expr {[microns [[$seg_ram1 getBBox] xMin]] - 2}]
spread_pins $apb M5 north $east_gap_from $east_gap_to

spread_pins scan_clk M5 north [expr {$column_x - 0.5}] [expr {$column_x + 0.5}]

# dac_clk comes from the PLL on M6 at the middle of the keep-out's west face.
set m6 [$tech findLayer M6]
set m6_tracks [[$block findTrackGrid $m6] getGridY]
set m6_origin [lindex $m6_tracks 0]
set m6_pitch [expr {[lindex $m6_tracks 1] - $m6_origin}]
set dac_clk_y [expr {$m6_origin + round(double([dbu [expr {$keepout_side / 2}]] - $m6_origin) / $m6_pitch) * $m6_pitch}]
set dac_clk_x [dbu $keepout_left]
set dac_clk_pin [odb::dbBPin_create [$block findBTerm dac_clk]]
odb::dbBox_create $dac_clk_pin $m6 $dac_clk_x [expr {$dac_clk_y - [dbu 0.016]}] \
  [expr {$dac_clk_x + [dbu 0.2]}] [expr {$dac_clk_y + [dbu 0.016]}]
$dac_clk_pin setPlacementStatus FIRM

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

write_db $build/2_floorplan.odb
