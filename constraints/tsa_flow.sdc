# the layout leaves scan_en and test_mode free, so that shift paths get hold repair along with the functional ones
set test_inputs_free 1
source constraints/tsa_func.sdc
