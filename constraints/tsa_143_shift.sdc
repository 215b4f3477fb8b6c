# scan shift of the 143 MHz speed grade: as the 117.5 MHz grade's, with its bounds at one core period, 7.00 ns
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test inputs
# shift: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# shift: the reset synchronizers are bypassed, so the tester holds the resets
set_case_analysis 1 [get_ports test_mode]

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

# core ports
port_budget $core input 10.0 [get_ports {ts_valid ts_data[*] ts_tag[*] ts_sop ts_eop tod_time[*] evt_ready pt_i_valid pt_i_data[*]}]
port_budget $core output 10.0 [get_ports {ts_ready evt_valid evt_data[*] pt_o_valid pt_o_data[*]}]

# apb
port_budget $apb input 10.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
port_budget $apb output 10.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# scan chains
foreach port [get_ports {scan_in[*]}] {
  port_budget [at_mean_arrival [chain_clock $port input]] input 10.0 $port
}
foreach port [get_ports {scan_out[*]}] {
  port_budget [at_mean_arrival [chain_clock $port output]] output 10.0 $port
}

# asynchronous resets
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$apb 0.0 [get_ports presetn]
# with the synchronizers bypassed, rst_n and presetn reach the flops directly, and the tester moves them only
# between shifts, so one functional core period bounds them and hold does not apply
set_max_delay 7.00 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock domain crossings
# no chain crosses domains, and the functional crossings keep their synchronizers, so one functional core
# period bounds them and hold does not apply
set_max_delay 7.00 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# pclk to clk likewise
set_max_delay 7.00 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
