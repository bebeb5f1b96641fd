create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# The functional clocks still run in shift, but they reach only the registers of the clock controllers.
create_clock -name dac_clk -period 1000 [get_ports dac_clk]
set_clock_uncertainty -setup 30 [get_clocks dac_clk]
set_clock_uncertainty -hold 10 [get_clocks dac_clk]

create_clock -name adc_clk -period 2000 [get_ports adc_clk]
set_clock_uncertainty -setup 50 [get_clocks adc_clk]
set_clock_uncertainty -hold 10 [get_clocks adc_clk]

# The tester holds scan_mode at 1 in shift.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds scan_en at 1 while it shifts.
set_case_analysis 1 [get_ports scan_en]
# The APB clock mux selects scan_clk while scan_mode is 1, so apb_clk reaches no register.
set_case_analysis 0 [get_ports apb_clk]
# Each controller holds its functional enable low from the synchronized rise of scan_en until scan_en falls, so the
# functional gate passes no dac_clk or adc_clk pulse in shift. The enable is a register, so the arc is cut by hand.
set_disable_timing -from CLK -to GCLK [get_cells {u_occ_dac.u_functional_gate.u_icg u_occ_adc.u_functional_gate.u_icg}]

source [file join [file dirname [info script]] common.tcl]

set outside [at_mean_arrival scan_clk]

# scan ports
set scan_inputs [get_ports {scan_in* scan_en scan_mode}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# functional ports, which shift data pass through while nothing outside samples them
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 5000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 5000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs
set_input_delay {*}$outside -max 800 [get_ports adc_data*]
set_input_delay {*}$outside -min 0 [get_ports adc_data*]
set_output_delay {*}$outside -max 400 [get_ports {dac0_* dac1_*}]
set_output_delay {*}$outside -min 0 [get_ports {dac0_* dac1_*}]

# controller handover
# functional_stopped opens the scan-side gate once the last functional pulse has ended. It changes only after a
# change of scan_en, and the tester leaves 40 ns before the next scan_clk edge, so the path is bounded by one
# functional cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks dac_clk] -to [get_pins u_occ_dac.u_scan_gate.u_icg/ENA]
# functional_stopped is settled long before the scan_clk edge that follows it, so the gate enable has no hold
# requirement.
set_false_path -hold -from [get_clocks dac_clk] -to [get_pins u_occ_dac.u_scan_gate.u_icg/ENA]
# The adc controller opens its scan-side gate the same way, bounded by one adc_clk cycle.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_pins u_occ_adc.u_scan_gate.u_icg/ENA]
# As for the dac controller, the enable is settled long before the next scan_clk edge.
set_false_path -hold -from [get_clocks adc_clk] -to [get_pins u_occ_adc.u_scan_gate.u_icg/ENA]

# shift enables
# Each controller's stopped flag is 1 from before the first scan_clk edge that the tester rules allow in shift until
# scan_en falls, so the shift enable of the dac and adc flops is 1 throughout shift, as scan_en is at the APB flops.
# Its rise at the entry to shift is bounded in the flow's constraints and checked in tests/occ.
set_case_analysis 1 [get_pins {u_occ_dac.u_shift_and/Y u_occ_adc.u_shift_and/Y}]

# crossings
set apb_data_pins [get_pins -of_objects $apb_domain -filter "lib_pin_name == D"]
set dac_data_pins [get_pins -of_objects $dac_domain -filter "lib_pin_name == D"]
set adc_data_pins [get_pins -of_objects $adc_domain -filter "lib_pin_name == D"]
# In shift every domain runs on scan_clk, and SE = 1 selects SI at every scan flop, so a D pin never captures
# what another domain sends. The reset synchronizers are not scan flops, but no other domain reaches their D pins.
# The clock trees of the domains are not balanced against each other, so these D paths are kept out of hold.
set_false_path -hold -from $apb_domain -to $dac_data_pins
# SI is selected at every APB flop in shift, so a D path from the dac domain is not captured.
set_false_path -hold -from $dac_domain -to $apb_data_pins
# SI is selected at every adc flop in shift, so a D path from the APB domain is not captured.
set_false_path -hold -from $apb_domain -to $adc_data_pins
# SI is selected at every APB flop in shift, so a D path from the adc domain is not captured.
set_false_path -hold -from $adc_domain -to $apb_data_pins
# SI is selected at every dac flop in shift, so a D path from the adc domain is not captured.
set_false_path -hold -from $adc_domain -to $dac_data_pins
# SI is selected at every adc flop in shift, so a D path from the dac domain is not captured.
set_false_path -hold -from $dac_domain -to $adc_data_pins
