# Pictures of the routed design: the whole die without the supply nets, and a
# small copy for the README.
source [file dirname [info script]]/libraries.tcl
read_db $::env(FLOW_BUILD)/6_final.odb
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] $::env(FLOW_BUILD)/final.png
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] $::env(FLOW_BUILD)/final_small.png
