set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_verilog $::env(SCAN_CASE_NETLIST)
link_design varazze_awg
write_db $::env(SCAN_CASE_DB)
