# Fault: the slice constraints without the output delay of replay_valid, which leaves that output untimed.
source constraints/qu_slice.sdc
unset_output_delay -clock [get_clocks clk] [get_ports replay_valid]
