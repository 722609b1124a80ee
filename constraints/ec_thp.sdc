# ec_thp constraints in ps and fF, for the modes func and shift and for the flow

# The flow reads this file without a mode. It times the functional clocks and
# leaves scan_en and test_mode free, so that repair also sees the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# clocks
if {$mode eq "shift"} {
  set clk_period 10000
  set hclk_period 10000
} else {
  set clk_period 1250
  set hclk_period 5000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# test pins
if {$mode eq "func"} {
  # Functional use holds both test pins low: no shift, resets through the synchroniser.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  # Shift holds both test pins high: scan muxes on the chain, resets bypass the synchroniser.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# scan chains: the last one shifts on hclk, the others on clk
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set hclk_scan_in [get_ports {scan_in[7]}]
set hclk_scan_out [get_ports {scan_out[7]}]

if {$mode eq "shift"} {
  # every port gets half the shift period
  set clk_inputs [concat [get_ports {pcs_* adc_* err_* scan_en test_mode rst_n}] $clk_scan_in]
  set clk_outputs [concat [get_ports {dac_* ffe_*}] $clk_scan_out]
  set hclk_inputs [concat [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}] $hclk_scan_in]
  set hclk_outputs [concat [get_ports {hrdata* hreadyout hresp}] $hclk_scan_out]
  set_input_delay {*}$clk_outside -max 5000 $clk_inputs
  set_input_delay {*}$clk_outside -min 0 $clk_inputs
  set_output_delay {*}$clk_outside -max 5000 $clk_outputs
  set_output_delay {*}$clk_outside -min 0 $clk_outputs
  set_input_delay {*}$hclk_outside -max 5000 $hclk_inputs
  set_input_delay {*}$hclk_outside -min 0 $hclk_inputs
  set_output_delay {*}$hclk_outside -max 5000 $hclk_outputs
  set_output_delay {*}$hclk_outside -min 0 $hclk_outputs
} else {
  # west: PCS symbols in, DAC samples out
  set_input_delay {*}$clk_outside -max 680 [get_ports pcs_*]
  set_input_delay {*}$clk_outside -min 0 [get_ports pcs_*]
  set_output_delay {*}$clk_outside -max 560 [get_ports dac_*]
  set_output_delay {*}$clk_outside -min 0 [get_ports dac_*]

  # east: ADC samples and slicer errors in, FFE samples out
  set_input_delay {*}$clk_outside -max 500 [get_ports adc_*]
  set_input_delay {*}$clk_outside -min 0 [get_ports adc_*]
  set_input_delay {*}$clk_outside -max 625 [get_ports err_*]
  set_input_delay {*}$clk_outside -min 0 [get_ports err_*]
  set_output_delay {*}$clk_outside -max 625 [get_ports ffe_*]
  set_output_delay {*}$clk_outside -min 0 [get_ports ffe_*]

  # north: AHB-Lite, with hresetn synchronous to hclk
  set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
  set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
  set_input_delay {*}$hclk_outside -max 2000 $ahb_inputs
  set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
  set_output_delay {*}$hclk_outside -max 2000 $ahb_outputs
  set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

  # south: test pins and scan chains
  set test_inputs [concat [get_ports {scan_en test_mode}] $clk_scan_in]
  set_input_delay {*}$clk_outside -max 625 $test_inputs
  set_input_delay {*}$clk_outside -min 0 $test_inputs
  set_output_delay {*}$clk_outside -max 625 $clk_scan_out
  set_output_delay {*}$clk_outside -min 0 $clk_scan_out
  set_input_delay {*}$hclk_outside -max 625 $hclk_scan_in
  set_input_delay {*}$hclk_outside -min 0 $hclk_scan_in
  set_output_delay {*}$hclk_outside -max 625 $hclk_scan_out
  set_output_delay {*}$hclk_outside -min 0 $hclk_scan_out

  # rst_n is asynchronous and both of its edges pass the reset
  # synchroniser's two plain flops. Its delay of 0 only marks the port as
  # timed, and the bound below replaces it.
  set_input_delay {*}$clk_outside 0 [get_ports rst_n]
  # The reset may change at any time, so its delay is bounded to one clk period.
  set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
  if {$mode eq "func"} {
    # In func, rst_n only reaches the synchroniser's first stage, so it takes no hold check.
    set_false_path -hold -from [get_ports rst_n]
  }
  # The flow keeps the hold check from rst_n: in shift, test_mode makes
  # rst_n a timed input through the bypass, whose hold sign-off checks
  # against the propagated clock, so hold repair has to delay it.
}

# scan enable in the flow
# The flow times scan_en against clk only. In use it is held low (func) or
# shifts both clocks at 100 MHz (shift), so its paths into the hclk registers
# are only bounded by the hclk period here, and keep their hold check.
if {$mode eq "flow"} {
  set_max_delay 5000 -from [get_ports scan_en] -to [get_clocks hclk]
}

# configuration and readback crossings
# Both handshakes are four-phase with held data. Requests, acknowledges and
# the ready flag each enter a two-flop synchroniser. The configuration copy
# and readback index (hclk) and the readback word (clk) hold still from
# before their request rises until the acknowledge returns. Synthesis names
# the readback word after its output, rb_data_hclk.
set sync_inputs [get_pins {
  u_cfg_cdc.u_cfg_req_sync.meta*/D
  u_cfg_cdc.u_rb_req_sync.meta*/D
  u_cfg_cdc.u_cfg_ack_sync.meta*/D
  u_cfg_cdc.u_rb_ack_sync.meta*/D
  u_cfg_cdc.u_ready_sync.meta*/D
}]
set hclk_held_words [get_cells {u_cfg_cdc.hold* u_cfg_cdc.rb_index_held*}]
set clk_held_words [get_cells {u_cfg_cdc.rb_data_hclk*}]

# A synchroniser input only needs its delay bounded, to one clk period.
set_max_delay 1250 -ignore_clock_latency -to $sync_inputs
# A synchroniser's first stage takes no hold check.
set_false_path -hold -to $sync_inputs

# The clk side takes the held configuration and index only after the synchronised request, so one clk period bounds them.
set_max_delay 1250 -ignore_clock_latency -from $hclk_held_words -to [get_clocks clk]
# The held configuration and index do not change while the clk side takes them, so there is no hold check.
set_false_path -hold -from $hclk_held_words -to [get_clocks clk]

# The hclk side takes the held readback word only after the synchronised acknowledge, so it gets the same bound.
set_max_delay 1250 -ignore_clock_latency -from $clk_held_words -to [get_clocks hclk]
# The held readback word does not change while the hclk side takes it, so there is no hold check.
set_false_path -hold -from $clk_held_words -to [get_clocks hclk]
