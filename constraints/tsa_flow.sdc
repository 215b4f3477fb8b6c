# the layout leaves scan_en and test_mode free, so that shift paths get hold repair along with the functional ones
set test_inputs_free 1
source constraints/tsa_func.sdc

# the layout keeps 0.25 ns more setup margin at the registers whose next state the planned ECOs change, the
# PCR loop update's results, so that the patched logic may be longer than the frozen one
foreach result {next_frequency next_phase next_drift phase_error histogram_bin histogram_count record_send
                accuracy_error repetition_error discontinuity_error lock_lost frequency_error} {
  set_clock_uncertainty -setup 0.51 [get_pins u_pcr/u_update/${result}*/CLK]
}
