source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# keep-out
# pdngen cuts straps at routing obstructions. The floorplan already blocks
# M1 to M5 over the keep-out, and M6 and M7 are blocked here for the grid
# only, so that signals may still cross on them later.
set keepout_box {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M5"} {
    set keepout_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout_box eq {}} {
  error "no keep-out obstruction on M5"
}
set grid_only {}
foreach layer {M6 M7} {
  lappend grid_only [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_box]
}

# Straps keep 1 um clear of signal pins inside the core on the strap layers.
# dac_clk ends at the keep-out's west face on M6, where the M6 straps end too.
set clearance [ord::microns_to_dbu 1.0]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in {M5 M6 M7} && [$box xMin] > [$core xMin] && [$box xMax] < [$core xMax] \
          && [$box yMin] > [$core yMin] && [$box yMax] < [$core yMax]} {
        lappend grid_only [odb::dbObstruction_create $block [$box getTechLayer] \
          [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
          [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
      }
    }
  }
}

# core grid
# The M1 and M2 rails are thin, so the M5 and M6 pitches are set by the
# static drop. Routing uses little of either layer. M8 and M9 carry no
# signals, so they are made dense: with M8 every 21.6 um the north-edge
# memories drew their current through 10 um of a single M7 strap, and the
# drop at u_seq_ram read 5.5% (run r2). At 5.4 um on M8 and 10.8 um on M9 an
# estimate on run r2's placement read 2.3% there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the spacing rules of V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
# The memories have their supply on M4 rails across the whole macro. The
# core's M5 straps cross them at a pitch below the narrowest macro's width
# (8.36 um), so that every memory gets vias from both nets.
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

foreach obstruction $grid_only {
  odb::dbObstruction_destroy $obstruction
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(FLOW_BUILD)/3_pdn.odb
