# Subcarrier partition constraints

# Port budget derivation (ps, against the mean core_clk arrival at the registers)
#
# The top's locked budgets stand at its own pins. Between a top pin and a partition pin the top keeps
# 90 ps of real delay (pin, one buffer, the channel), which does not scale with the period, so the
# partition budget on the sample and timing error paths is the top's budget plus 90 ps:
#
#   port        top budget                    partition budget         left in the partition, full rate
#   rx_sample   612 full, 1224 half, min 40   702 full, 1314 half      941.2 - 702 - 28.3 = 210.9
#   ted_error   45% (423.5 full, 847.1 half)  513.5 full, 937.1 half   941.2 - 513.5 - 28.3 = 399.4
#
# The minimum delays take no credit for the top's 90 ps. The symbol outputs feed top_align registers,
# so they leave the top half the period (50%). The synchronous reset and the rate select come from
# single top registers near the rate mux and take 40%. The rate select changes on a falling edge of
# rx_clk_h and only while core_clk is stopped, so it is half a period away even at half rate. Ring and scan links run between neighbouring
# partitions, so each side takes half of the period. Both sides together then leave the channel
# the 240 ps of setup uncertainty, far more than a 10 um channel needs.

source /opt/signoff/sdc.tcl

set ring_period 8000.0
set scan_period 8000.0

# clocks
if {$mode eq "shift"} {
  create_clock -name scan_clk -period $scan_period [get_ports {core_clk ring_clk}]
  set_clock_uncertainty -setup 240.0 [get_clocks scan_clk]
  set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]
  set core_clock scan_clk
  set ring_clock scan_clk
} else {
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  set_clock_uncertainty -setup $core_uncertainty [get_clocks core_clk]
  set_clock_uncertainty -hold 8.0 [get_clocks core_clk]
  create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
  set_clock_uncertainty -setup 240.0 [get_clocks ring_clk]
  set_clock_uncertainty -hold 8.0 [get_clocks ring_clk]
  set core_clock core_clk
  set ring_clock ring_clk
}

# Hold the scan enable at 0 in the functional modes and at 1 while shifting, because this level has
# no capture mode.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port groups
set core_inputs [get_ports {rx_sample* core_rst_n rate_half scan_in_core}]
set core_outputs [get_ports {ted_error* sc_sym* scan_out_core}]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data* ring_out_ready scan_in_ring}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data* scan_out_ring}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $core_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ring_inputs
set_load 3.0 $core_outputs
set_load 3.0 $ring_outputs

# Leave the clock ports undriven while the timing views are written (clock_port_drivers 0), because
# write_timing_model counts a clock port's driver into every arc of the view.
if {![info exists ::clock_port_drivers]} {
  set ::clock_port_drivers [expr {[info exists ::env(CLOCK_PORT_DRIVERS)] ? $::env(CLOCK_PORT_DRIVERS) : 1}]
}
if {$::clock_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
}

# port timing references
set core_outside [at_mean_arrival $core_clock]
set ring_outside [at_mean_arrival $ring_clock]

if {$mode eq "shift"} {
  # Every data port is held to half the scan period each way, which is the tester's budget.
  set_input_delay {*}$core_outside -max [expr {0.5 * $scan_period}] $core_inputs
  set_input_delay {*}$core_outside -min 0.0 [get_ports {core_rst_n rate_half scan_in_core}]

  # The samples come straight from the top's pins, which the tester holds still while shifting: they
  # change no earlier than half the scan period after a scan_clk edge. Their endpoints are the D
  # inputs of scan flops, which scan_en deselects in this mode (doc/interface.rst, Scan).
  set_input_delay {*}$core_outside -min [expr {0.5 * $scan_period}] [get_ports rx_sample*]
  set_output_delay {*}$core_outside -max [expr {0.5 * $scan_period}] $core_outputs
  set_output_delay {*}$core_outside -min 0.0 $core_outputs
  set_input_delay {*}$ring_outside -max [expr {0.5 * $scan_period}] $ring_inputs
  set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
  set_output_delay {*}$ring_outside -max [expr {0.5 * $scan_period}] $ring_outputs
  set_output_delay {*}$ring_outside -min 0.0 $ring_outputs
} else {
  # west samples
  set_input_delay {*}$core_outside -max [expr {$sample_top_budget + 90.0}] [get_ports rx_sample*]
  set_input_delay {*}$core_outside -min 40.0 [get_ports rx_sample*]

  # west timing error
  set_output_delay {*}$core_outside -max [expr {0.45 * $core_period + 90.0}] [get_ports ted_error*]
  set_output_delay {*}$core_outside -min 0.0 [get_ports ted_error*]

  # east symbols
  set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports sc_sym*]
  set_output_delay {*}$core_outside -min 0.0 [get_ports sc_sym*]

  # The reset and the rate select are timed as ordinary core_clk inputs. The top times the rate select
  # from its falling-edge register in rx_clk_h.
  set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports {core_rst_n rate_half}]
  set_input_delay {*}$core_outside -min 0.0 [get_ports {core_rst_n rate_half}]

  # north and south ring links
  set_input_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] [get_ports {ring_rst_n ring_in_valid ring_in_data* ring_out_ready}]
  set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_rst_n ring_in_valid ring_in_data* ring_out_ready}]
  set_output_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
  set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_ready ring_out_valid ring_out_data*}]

  # scan chains, idle in this mode
  set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports scan_in_core]
  set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in_core]
  set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports scan_out_core]
  set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out_core]
  set_input_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] [get_ports scan_in_ring]
  set_input_delay {*}$ring_outside -min 0.0 [get_ports scan_in_ring]
  set_output_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] [get_ports scan_out_ring]
  set_output_delay {*}$ring_outside -min 0.0 [get_ports scan_out_ring]

  # Request, address and write data cross from the ring node under a four-phase handshake. The request
  # passes a two-flop synchronizer and the rest is held, so one core_clk period bounds them.
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]

  # The synchronizer and the held data stand in for a hold check between the unrelated clocks.
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

  # The acknowledge and the core reset flag cross back through two-flop synchronizers, and the read
  # data is held until the acknowledge is seen, so the faster clock's period bounds them as well.
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]

  # The synchronizers and the held read data stand in for a hold check between the unrelated clocks.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
}
