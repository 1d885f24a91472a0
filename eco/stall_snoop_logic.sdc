# Patch logic budgets

# Time the patch logic inside a core cycle
# Registers reach the patch logic about 300 ps into the cycle, the issue register's next state
# only late in it, and every output feeds a register's D pin.
create_clock -name core_clk -period 1000
set_input_delay 300 -clock core_clk [all_inputs]
set_input_delay 850 -clock core_clk [get_ports {request_issued_next[*]}]
set_output_delay 100 -clock core_clk [all_outputs]
