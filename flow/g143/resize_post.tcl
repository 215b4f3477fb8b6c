# the reset and scan enable trees start from buf_4 at the loads: in shift mode the reset reaches every flop
# from the rst_n pin in the north-west corner within one 7.00 ns period, counted from the mean clock arrival,
# and with buf_2 leaves, whose last level took 0.58 ns, it missed recovery by 0.45 ns
set ::fanout_tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}
source $::env(TSA_ROOT)/flow/resize_post.tcl
