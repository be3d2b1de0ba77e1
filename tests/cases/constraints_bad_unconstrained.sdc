# Slice constraints that leave the transmit outputs unconstrained, which the flow checks must refuse

source constraints/cre_slice/func.sdc
unset_output_delay -clock core_clk [get_ports {tx_valid tx_data*}]
