source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test inputs
if {![info exists test_inputs_free]} {
  # functional mode: no shift, every clock gate follows its enable
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: the reset synchronizers are in the path
  set_case_analysis 0 [get_ports test_mode]
}

# board
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

proc port_budget {clock direction delay ports} {
  set_${direction}_delay {*}$clock -max $delay $ports
  set_${direction}_delay {*}$clock -min 0.0 $ports
}

# a scan port takes the clock of the chain behind it, through any cell of one input and one output that
# port buffering or hold repair puts ahead of the chain, and clk until the chains are stitched
proc chain_clock {port direction} {
  set apb_registers [lmap cell [all_registers -clock pclk -cells] {get_full_name $cell}]
  set side [expr {$direction eq "input" ? "input" : "output"}]
  set nets [get_nets -quiet [get_full_name $port]]
  while {[llength $nets] > 0} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == $side"] {
      set cell [get_cells -of_objects $pin]
      if {[get_full_name $cell] in $apb_registers} {
        return pclk
      }
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $inputs] == 1 && [llength [get_pins -of_objects $cell -filter "direction == output"]] == 1} {
        set through [expr {$side eq "input" ? "output" : "input"}]
        lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == $through"]]
      }
    }
    set nets $next
  }
  return clk
}

set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# transport-stream ingress
port_budget $core input 3.4 [get_ports {ts_valid ts_data[*] ts_tag[*] ts_sop ts_eop}]
port_budget $core output 3.4 [get_ports ts_ready]

# time of day
port_budget $core input 4.6 [get_ports {tod_time[*]}]

# events
port_budget $core output 3.8 [get_ports {evt_valid evt_data[*]}]
port_budget $core input 3.8 [get_ports evt_ready]

# pass-through
port_budget $core input 4.3 [get_ports {pt_i_valid pt_i_data[*]}]
port_budget $core output 4.3 [get_ports {pt_o_valid pt_o_data[*]}]

# apb
port_budget $apb input 9.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
port_budget $apb output 9.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# scan chains
foreach port [get_ports {scan_in[*]}] {
  port_budget [at_mean_arrival [chain_clock $port input]] input 3.4 $port
}
foreach port [get_ports {scan_out[*]}] {
  port_budget [at_mean_arrival [chain_clock $port output]] output 3.4 $port
}

# asynchronous resets
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$apb 0.0 [get_ports presetn]
# rst_n and presetn enter through their synchronizers, so a bound of one core period keeps the skew of the
# release small, and hold does not apply
set_max_delay 8.51 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# test inputs left free
if {[info exists test_inputs_free]} {
  port_budget $core input 3.4 [get_ports scan_en]
  set_input_delay {*}$core 0.0 [get_ports test_mode]
  # test_mode is static in use, so it only has to settle within a core period and has no hold requirement
  set_max_delay 8.51 -ignore_clock_latency -from [get_ports test_mode]
  set_false_path -hold -from [get_ports test_mode]
}

# clock domain crossings
# clk to pclk passes two-stage synchronizers or registers that the handshake holds, so one core period bounds
# the skew between bits, and hold does not apply
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# pclk to clk likewise
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
