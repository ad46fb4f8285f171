# Top level constraints

source /opt/signoff/sdc.tcl

set rx_f_period 941.2
set rx_h_period 1882.4
set host_period 1176.5
set ring_period 8000.0
set scan_period 8000.0

# Find a leaf pin whether synthesis kept the hierarchy (u_a/u_b/u_c/Y) or flattened it (u_a.u_b.u_c/Y).
proc leaf_pin {path} {
  set pin [get_pins -quiet $path]
  if {[llength $pin] == 0} {
    set split [string last / $path]
    set pin [get_pins [string map {/ .} [string range $path 0 [expr {$split - 1}]]][string range $path $split end]]
  }
  return $pin
}

# receive clocks, running in every mode for the rate mux synchronizers
create_clock -name rx_clk_f -period $rx_f_period [get_ports rx_clk_f]
set_clock_uncertainty -setup 28.3 [get_clocks rx_clk_f]
set_clock_uncertainty -hold 8.0 [get_clocks rx_clk_f]
create_clock -name rx_clk_h -period $rx_h_period [get_ports rx_clk_h]
set_clock_uncertainty -setup 56.5 [get_clocks rx_clk_h]
set_clock_uncertainty -hold 8.0 [get_clocks rx_clk_h]

# host and ring clocks
create_clock -name host_clk -period $host_period [get_ports host_clk]
set_clock_uncertainty -setup 35.3 [get_clocks host_clk]
set_clock_uncertainty -hold 8.0 [get_clocks host_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 240.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 8.0 [get_clocks ring_clk]

if {$mode eq "shift"} {
  create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
  set_clock_uncertainty -setup 240.0 [get_clocks scan_clk]
  set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]
  set core_clock scan_clk
  set core_period $scan_period

  # Select scan_clk at the test mux and hold every synchronized reset released, as the tester does while shifting.
  set_case_analysis 1 [get_ports test_mode]

  # Shift through the scan inputs and open every clock gate, because shift is the only test mode timed here.
  set_case_analysis 1 [get_ports scan_en]

  # Hold the rate mux in full rate, because its output is unused while the test mux passes scan_clk,
  # and its gates would otherwise be timed against enable flops that shift on scan_clk.
  set_case_analysis 1 [leaf_pin u_clock/u_rate_mux/u_gate0/B]
  set_case_analysis 0 [leaf_pin u_clock/u_rate_mux/u_gate1/B]
} else {
  # Pass the rate mux output through the test mux, because test_mode is tied low in functional use.
  set_case_analysis 0 [get_ports test_mode]

  # Keep every flop on its functional input, because scan_en is tied low in functional use.
  set_case_analysis 0 [get_ports scan_en]

  # Hold the tester clock low in functional use, so that only the rate mux drives the core clock.
  set_case_analysis 0 [get_ports scan_clk]

  # Stop the receive clock that is not selected at its gate of the rate mux. The enables stay free, so
  # that the clock gating checks on both gates time the enable flops against the clock at the gate.
  set other_clock [expr {$mode eq "full" ? "rx_clk_h" : "rx_clk_f"}]
  set other_gate [expr {$mode eq "full" ? "u_gate1" : "u_gate0"}]
  set_sense -type clock -stop_propagation -clocks [get_clocks $other_clock] [leaf_pin u_clock/u_rate_mux/$other_gate/Y]

  # The core clock starts at the rate mux output, where the selected receive clock leaves it.
  create_generated_clock -name core_clk -source [get_ports $rx_master] -divide_by 1 -combinational [leaf_pin u_clock/u_rate_mux/u_merge/Y]
  set_clock_uncertainty -setup $core_uncertainty [get_clocks core_clk]
  set_clock_uncertainty -hold 8.0 [get_clocks core_clk]
  set core_clock core_clk
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The alignment SRAMs have only a typical view, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_load 4.0 [all_outputs]

# Leave the clock ports undriven while the timing views are written (clock_port_drivers 0), because
# write_timing_model counts a clock port's driver into every arc of the view.
if {![info exists ::clock_port_drivers]} {
  set ::clock_port_drivers [expr {[info exists ::env(CLOCK_PORT_DRIVERS)] ? $::env(CLOCK_PORT_DRIVERS) : 1}]
}
if {$::clock_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}

# Port timing references: the register nearest each clock's mean arrival at this level's own
# registers, where the partitions are macros. The project's flat timing (scripts/flat_timing.sh) reads
# these constraints on a netlist that holds the partitions' registers too, which would move the mean,
# so it names the register that this level's own timing takes in the array port_reference; the flow
# and sign-off leave it unset.
proc port_reference {clock} {
  if {[info exists ::port_reference($clock)]} {
    set pin [sta::find_pin $::port_reference($clock)]
    if {$pin eq "NULL"} {
      error "port_reference: no pin $::port_reference($clock) for $clock"
    }
    return [list -clock $clock -reference_pin $pin]
  }
  return [at_mean_arrival $clock]
}
set core_outside [port_reference $core_clock]
if {$mode eq "shift"} {
  # Every register shifts on scan_clk, so every port is timed against it, with the tester's budget.
  set host_outside $core_outside
  set ring_outside $core_outside
  set rx_f_outside $core_outside
  set rx_h_outside $core_outside
  set host_port_period $scan_period
  set ring_port_period $scan_period
  set rx_f_port_period $scan_period
  set rx_h_port_period $scan_period
} else {
  set host_outside [port_reference host_clk]
  set ring_outside [port_reference ring_clk]
  set rx_f_outside [port_reference rx_clk_f]
  set rx_h_outside [port_reference rx_clk_h]
  set host_port_period $host_period
  set ring_port_period $ring_period
  set rx_f_port_period $rx_f_period
  set rx_h_port_period $rx_h_period
}

# While shifting, the tester holds the functional data inputs (rx_sample*, m_axis_tready and the ring
# inputs) still: it changes them only between patterns, while scan_en is low, which no timed mode
# covers. Their shift-mode budget lets them change no earlier than half the scan period after a
# scan_clk edge, so their paths keep a hold check, against the tester's timing. Their endpoints are the
# D inputs of scan flops, which scan_en deselects in this mode (doc/interface.rst, Scan).
set held_input_min [expr {$mode eq "shift" ? 0.5 * $scan_period : 0.0}]

# While shifting, every input arrives by half the scan period, the tester's budget; the ring and scan
# inputs take 40% of their period in the functional modes.
set input_max_share [expr {$mode eq "shift" ? 0.5 : 0.4}]

if {$mode eq "shift"} {
  # The west ports follow scan_clk while shifting, and get half its period each way.
  set_input_delay {*}$core_outside -max [expr {0.5 * $scan_period}] [get_ports rx_sample*]
  set_input_delay {*}$core_outside -min $held_input_min [get_ports rx_sample*]
  set_output_delay {*}$core_outside -max [expr {0.5 * $scan_period}] [get_ports ted_error*]
  set_output_delay {*}$core_outside -min 0.0 [get_ports ted_error*]
} else {
  # west samples
  set_input_delay {*}$core_outside -max $sample_budget [get_ports rx_sample*]
  set_input_delay {*}$core_outside -min 40.0 [get_ports rx_sample*]

  # west timing error
  set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports ted_error*]
  set_output_delay {*}$core_outside -min 0.0 [get_ports ted_error*]
}

# east host stream
set_input_delay {*}$host_outside -max [expr {0.5 * $host_port_period}] [get_ports m_axis_tready]
set_input_delay {*}$host_outside -min $held_input_min [get_ports m_axis_tready]
set_output_delay {*}$host_outside -max [expr {0.5 * $host_port_period}] [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set_output_delay {*}$host_outside -min 0.0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]

# north register ring
set_input_delay {*}$ring_outside -max [expr {$input_max_share * $ring_port_period}] [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set_input_delay {*}$ring_outside -min $held_input_min [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_port_period}] [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_ready ring_out_valid ring_out_data*}]

# north scan chains, one per clock: core, host, ring, rx_clk_f, rx_clk_h
set_input_delay {*}$core_outside -max [expr {$input_max_share * $core_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$host_outside -max [expr {$input_max_share * $host_port_period}] [get_ports {scan_in[1]}]
set_input_delay {*}$host_outside -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$host_outside -max [expr {0.4 * $host_port_period}] [get_ports {scan_out[1]}]
set_output_delay {*}$host_outside -min 0.0 [get_ports {scan_out[1]}]
set_input_delay {*}$ring_outside -max [expr {$input_max_share * $ring_port_period}] [get_ports {scan_in[2]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[2]}]
set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_port_period}] [get_ports {scan_out[2]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[2]}]
set_input_delay {*}$rx_f_outside -max [expr {$input_max_share * $rx_f_port_period}] [get_ports {scan_in[3]}]
set_input_delay {*}$rx_f_outside -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$rx_f_outside -max [expr {0.4 * $rx_f_port_period}] [get_ports {scan_out[3]}]
set_output_delay {*}$rx_f_outside -min 0.0 [get_ports {scan_out[3]}]
set_input_delay {*}$rx_h_outside -max [expr {$input_max_share * $rx_h_port_period}] [get_ports {scan_in[4]}]
set_input_delay {*}$rx_h_outside -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$rx_h_outside -max [expr {0.4 * $rx_h_port_period}] [get_ports {scan_out[4]}]
set_output_delay {*}$rx_h_outside -min 0.0 [get_ports {scan_out[4]}]

# The receive reset is asynchronous and reaches the reset synchronizers of rx_clk_f, rx_clk_h, the
# core clock and ring_clk. Its deassertion is bounded by one rx_clk_f period.
set_max_delay -ignore_clock_latency $rx_f_period -from [get_ports rx_rst_n]

# The reset synchronizers take the asynchronous edge, so there is no hold check from the pin.
set_false_path -hold -from [get_ports rx_rst_n]

# The host reset is asynchronous and reaches the host_clk reset synchronizer, bounded by its period.
set_max_delay -ignore_clock_latency $host_period -from [get_ports host_rst_n]

# The reset synchronizer takes the asynchronous edge, so there is no hold check from the pin.
set_false_path -hold -from [get_ports host_rst_n]

# The ring reset is asynchronous and reaches the reset synchronizers of ring_clk and of the cut toggle
# in the core clock. Its deassertion is bounded by one rx_clk_f period, the faster of the two.
set_max_delay -ignore_clock_latency $rx_f_period -from [get_ports ring_rst_n]

# The reset synchronizer takes the asynchronous edge, so there is no hold check from the pin.
set_false_path -hold -from [get_ports ring_rst_n]

# The receive clocks have a fixed phase, rx_clk_h rising with every second rising edge of rx_clk_f.
# Every signal between them changes on a falling edge and is taken on a rising one, or the other way
# round, so the paths keep their setup and hold checks, and their slack bounds the skew of rx_clk_h.

# The rate request leaves the ring register bank through a two-flop synchronizer in rx_clk_f,
# bounded by one rx_clk_f period.
set_max_delay -ignore_clock_latency $rx_f_period -from [get_clocks ring_clk] -to [get_clocks rx_clk_f]

# The synchronizer stands in for a hold check between the unrelated clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks rx_clk_f]

# The rate in effect (the half-rate enable) reaches the ring status register through a two-flop
# synchronizer, bounded by one rx_clk_h period.
set_max_delay -ignore_clock_latency $rx_h_period -from [get_clocks rx_clk_h] -to [get_clocks ring_clk]

# The synchronizer stands in for a hold check between the unrelated clocks.
set_false_path -hold -from [get_clocks rx_clk_h] -to [get_clocks ring_clk]

if {$mode ne "half"} {
  # The rate select changes only while the core clock is stopped, at least 2.8 ns before its first
  # full-rate edge, so one period of the faster clock bounds it. At half rate it is timed as it stands.
  set_max_delay -ignore_clock_latency [expr {min($core_period, $rx_h_period)}] -from [get_clocks rx_clk_h] -to [get_clocks $core_clock]

  # It holds for the whole pause after it changes, so there is no hold check while rx_clk_h is not the
  # master of this clock.
  set_false_path -hold -from [get_clocks rx_clk_h] -to [get_clocks $core_clock]
}

# The write pointers cross to host_clk in Gray code through two-flop synchronizers, and the core
# reset reaches the host reset synchronizer, bounded by one period of the faster clock.
set_max_delay -ignore_clock_latency [expr {min($core_period, $host_period)}] -from [get_clocks $core_clock] -to [get_clocks host_clk]

# The synchronizers stand in for a hold check between the unrelated clocks.
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks host_clk]

# The read pointer crosses back in Gray code through a two-flop synchronizer, and the host reset
# reaches the core reset synchronizer, bounded by one period of the faster clock.
set_max_delay -ignore_clock_latency [expr {min($core_period, $host_period)}] -from [get_clocks host_clk] -to [get_clocks $core_clock]

# The synchronizers stand in for a hold check between the unrelated clocks.
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks $core_clock]

# The writer state, the cut toggle and the partitions' core reset reach ring_clk through two-flop
# synchronizers, bounded by one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks $core_clock] -to [get_clocks ring_clk]

# The synchronizers stand in for a hold check between the unrelated clocks.
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks ring_clk]
