create_clock -name dac_clk -period 1000 [get_ports dac_clk]
set_clock_uncertainty -setup 30 [get_clocks dac_clk]
set_clock_uncertainty -hold 10 [get_clocks dac_clk]

create_clock -name adc_clk -period 2000 [get_ports adc_clk]
set_clock_uncertainty -setup 50 [get_clocks adc_clk]
set_clock_uncertainty -hold 10 [get_clocks adc_clk]

create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# scan_mode and scan_en are left free here, so that placement, the clock tree and repair see the shift paths beside
# the functional ones. Each controller and the APB mux pass either scan_clk or the functional clock of their domain,
# never both, so paths between scan_clk and a functional clock are not timed. Paths between domains keep their
# bounds below whatever clock carries them. The synchronizers of scan_mode and scan_en in the controllers are left
# unbounded, since both signals are static in every mode and the mode constraints hold them constant.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {dac_clk adc_clk apb_clk}]

source [file join [file dirname [info script]] common.tcl]

# DAC and marker outputs
set outside [at_mean_arrival dac_clk]
set_output_delay {*}$outside -max 400 [get_ports {dac0_* dac1_*}]
set_output_delay {*}$outside -min 0 [get_ports {dac0_* dac1_*}]

# loopback ADC
set outside [at_mean_arrival adc_clk]
set_input_delay {*}$outside -max 800 [get_ports adc_data*]
set_input_delay {*}$outside -min 0 [get_ports adc_data*]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set outside [at_mean_arrival apb_clk]
set_input_delay {*}$outside -max 5000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 5000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# scan ports
set scan_inputs [get_ports {scan_in* scan_en scan_mode}]
set scan_outputs [get_ports scan_out*]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# functional ports in shift and capture
# In shift every register runs on scan_clk, and in capture the APB registers do, so the functional ports keep their
# budgets against scan_clk as well, as the shift and capture constraints give them. Without these, placement, the
# clock tree and global-route repair never saw shift hold from adc_data, which missed by 10.2 ps at FF (runs r3 and r4).
set_input_delay {*}$outside -max 800 -add_delay [get_ports adc_data*]
set_input_delay {*}$outside -min 0 -add_delay [get_ports adc_data*]
set_output_delay {*}$outside -max 400 -add_delay [get_ports {dac0_* dac1_*}]
set_output_delay {*}$outside -min 0 -add_delay [get_ports {dac0_* dac1_*}]
set_input_delay {*}$outside -max 5000 -add_delay $apb_inputs
set_input_delay {*}$outside -min 0 -add_delay $apb_inputs
set_output_delay {*}$outside -max 5000 -add_delay $apb_outputs
set_output_delay {*}$outside -min 0 -add_delay $apb_outputs

# shift enables
# functional_stopped reaches the SE pins only in shift, where the tester leaves 40 ns after a change of scan_en
# before the next scan_clk edge. The flow bounds the path at 5 ns, as the shift constraints do.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks dac_clk] -through [get_pins u_occ_dac.u_shift_and/Y]
# The shift enable falls with scan_en, before functional_stopped can fall, so no hold requirement comes from dac_clk.
set_false_path -hold -from [get_clocks dac_clk] -through [get_pins u_occ_dac.u_shift_and/Y]
# The adc controller's shift enable is bounded the same way.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks adc_clk] -through [get_pins u_occ_adc.u_shift_and/Y]
# As for the dac controller, it falls with scan_en.
set_false_path -hold -from [get_clocks adc_clk] -through [get_pins u_occ_adc.u_shift_and/Y]

# crossings
set apb_data_pins [get_pins -of_objects $apb_domain -filter "lib_pin_name == D"]
set dac_data_pins [get_pins -of_objects $dac_domain -filter "lib_pin_name == D"]
set adc_data_pins [get_pins -of_objects $adc_domain -filter "lib_pin_name == D"]
# A dac flop samples APB request data only after a two-flop synchronizer has seen the request, so the paths are
# bounded by one dac_clk cycle whatever clock the domains run on.
set_max_delay 1000 -ignore_clock_latency -from $apb_domain -to $dac_domain
# The APB request data are held while the dac domain samples them, and in shift SI is selected, so there is no hold
# requirement at the D pins. Shift paths into SI pins keep theirs.
set_false_path -hold -from $apb_domain -to $dac_data_pins
# The acknowledge, the held response and the dac reset flag are synchronized or qualified in the APB domain, and
# one dac_clk cycle bounds them.
set_max_delay 1000 -ignore_clock_latency -from $dac_domain -to $apb_domain
# The dac response is held until the APB domain has taken it, so the D pins have no hold requirement.
set_false_path -hold -from $dac_domain -to $apb_data_pins
# An adc flop samples APB request data only after a two-flop synchronizer has seen the request, so the paths are
# bounded by one adc_clk cycle.
set_max_delay 2000 -ignore_clock_latency -from $apb_domain -to $adc_domain
# The APB request data are held while the adc domain samples them, so the D pins have no hold requirement.
set_false_path -hold -from $apb_domain -to $adc_data_pins
# The acknowledge, the held response and the adc reset flag are synchronized or qualified in the APB domain, and
# one adc_clk cycle bounds them.
set_max_delay 2000 -ignore_clock_latency -from $adc_domain -to $apb_domain
# The adc response is held until the APB domain has taken it, so the D pins have no hold requirement.
set_false_path -hold -from $adc_domain -to $apb_data_pins
# The correction word is held before its request rises and is sampled after a two-flop synchronizer, so one dac_clk
# cycle bounds it.
set_max_delay 1000 -ignore_clock_latency -from $adc_domain -to $dac_domain
# The correction word is held until it is acknowledged, so the D pins have no hold requirement.
set_false_path -hold -from $adc_domain -to $dac_data_pins
# The correction acknowledge and the dac reset flag enter the adc domain through two-flop synchronizers, bounded by
# one dac_clk cycle.
set_max_delay 1000 -ignore_clock_latency -from $dac_domain -to $adc_domain
# Both are synchronized on adc_clk, so the D pins have no hold requirement.
set_false_path -hold -from $dac_domain -to $adc_data_pins
