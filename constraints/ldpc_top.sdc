# ldpc_top constraints (ps, fF)

if {![info exists top_mode]} {
  set top_mode flow
}

# clocks
set core_period [expr {$top_mode eq "shift" ? 10000 : 941}]
set register_period [expr {$top_mode eq "shift" ? 10000 : 5000}]
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# An SRAM seen here has a typical view only, so it gets twice the cell derate.
# The engine's own SRAMs are inside its timing model.
set memories [get_lib_cells -quiet */fakeram*]
if {[llength $memories]} {
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# core clock ports
# Scan stitching gives each clock chains of its own, the largest clock the
# first ones, so the 78 reg_clk flops form the last chain (275).
proc ports_except {pattern number} {
  set kept {}
  foreach port [get_ports $pattern] {
    if {![regexp "\\\[$number\\\\?\\\]\$" [get_full_name $port]]} {
      lappend kept $port
    }
  }
  return $kept
}
set core_inputs [concat [get_ports {in_data* in_first in_valid out_ready scan_en test_mode mbist_en}] \
  [ports_except scan_in* 275]]
set core_outputs [concat [get_ports {in_ready out_data* out_first out_valid mbist_done mbist_fail}] \
  [ports_except scan_out* 275]]
set core_clock [at_mean_arrival core_clk]
if {$top_mode eq "shift"} {
  set input_budget [expr {0.4 * $core_period}]
  set output_budget [expr {0.4 * $core_period}]
} else {
  set input_budget 376
  set output_budget 423
}
set_input_delay {*}$core_clock -max $input_budget $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $output_budget $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set register_clock [at_mean_arrival reg_clk]
set register_budget [expr {$top_mode eq "shift" ? 0.4 * $register_period : 2500}]
set_input_delay {*}$register_clock -max $register_budget $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max $register_budget $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# reg_clk scan chain
set register_scan_in [get_ports {scan_in[275]}]
set register_scan_out [get_ports {scan_out[275]}]
set register_scan_budget [expr {$top_mode eq "shift" ? 0.4 * $register_period : $input_budget}]
set_input_delay {*}$register_clock -max $register_scan_budget $register_scan_in
set_input_delay {*}$register_clock -min 0 $register_scan_in
set_output_delay {*}$register_clock -max $register_scan_budget $register_scan_out
set_output_delay {*}$register_clock -min 0 $register_scan_out

# scan ports outside shift
if {$top_mode ne "shift"} {
  # With scan_en low, scan_in only reaches scan inputs that are not selected
  # and scan_out only shows the last flop of each chain, which the tester
  # reads in shift mode alone. The chains cross up to 400 um between an
  # engine and the spine's south edge, which the 376 and 423 ps budgets
  # cannot hold, so these ports get two core periods outside shift.
  set_max_delay 1882 -from [get_ports scan_in*]
  set_max_delay 1882 -to [get_ports scan_out*]
}

# test ports in the flow
if {$top_mode eq "flow"} {
  # test_mode only changes with the clocks stopped, and every sign-off mode
  # holds it. Left free here it would add paths through the reset bypass to
  # the outputs and into reg_clk that never occur, so the flow ignores them.
  set_false_path -from [get_ports test_mode]
  # scan_en also reaches the scan enables of reg_clk flops. Launched by
  # core_clk it would be held to the 1 ps alignment of the two clocks, so the
  # flow bounds it by two core periods, as at the core_clk flops. Clock
  # latency stays in, because the input delay counts from the core_clk tree's
  # mean arrival. Every sign-off mode holds it.
  set_max_delay 1882 -from [get_ports scan_en] -to [all_registers -clock reg_clk]
  # Once the top's flops are scan flops, scan_en reaches 4,770 scan enables
  # across the die behind a tree of about 1 ns. The tester changes it between
  # patterns at the 100 MHz shift clock, so the flow gives it two core cycles
  # at the core_clk endpoints, as the engine's flow does.
  set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_clocks core_clk]
  set_multicycle_path -hold 1 -from [get_ports scan_en] -to [get_clocks core_clk]
  # mbist_en reaches the eight engines, whose clock pins the tree reaches
  # 230 to 400 ps before the top's mean arrival, so the 376 ps budget does
  # not fit. It is set before a BIST run starts and held through it, so the
  # flow gives it two core cycles too. Every sign-off mode holds it.
  set_multicycle_path -setup 2 -from [get_ports mbist_en] -to [get_clocks core_clk]
  set_multicycle_path -hold 1 -from [get_ports mbist_en] -to [get_clocks core_clk]
}

# asynchronous resets
set resets [get_ports {rst_n reg_rst_n}]
set reset_pins [all_registers -async_pins]
# Both resets assert asynchronously and are released through two-flop
# synchronizers in each domain, so their path to the synchronizers gets a
# bound of one core period instead of a clocked budget, and no hold check.
set_max_delay 941 -ignore_clock_latency -from $resets -to $reset_pins
set_false_path -hold -from $resets -to $reset_pins

# register crossing
proc crossing_endpoints {from_clock to_clock} {
  set sources [all_registers -clock $from_clock -output_pins]
  set sinks [concat [all_registers -clock $to_clock -data_pins] \
    [all_registers -clock $to_clock -async_pins]]
  set reached {}
  foreach pin [get_fanout -from $sources -endpoints_only -flat] {
    dict set reached [get_full_name $pin] 1
  }
  set endpoints {}
  foreach pin $sinks {
    if {[dict exists $reached [get_full_name $pin]]} {
      lappend endpoints $pin
    }
  }
  return $endpoints
}
set register_to_core [crossing_endpoints reg_clk core_clk]
set core_to_register [crossing_endpoints core_clk reg_clk]
# The request and acknowledge toggles enter two-flop synchronizers, and the
# held address, data and read words are sampled only after the synchronized
# toggle has changed. One core period bounds their skew, and hold across the
# asynchronous boundary has no meaning.
set_max_delay 941 -ignore_clock_latency \
  -from [all_registers -clock reg_clk] -to $register_to_core
set_false_path -hold -from [all_registers -clock reg_clk] -to $register_to_core
set_max_delay 941 -ignore_clock_latency \
  -from [all_registers -clock core_clk] -to $core_to_register
set_false_path -hold -from [all_registers -clock core_clk] -to $core_to_register
