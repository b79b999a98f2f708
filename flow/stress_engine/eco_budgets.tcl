# ============================================================================
# eco_budgets.tcl: port budgets of the ECO revision for repair
# ============================================================================

# The base must already meet the ECO's port budgets on every port but
# stream 3's, so repair works to those values. The SDC keeps the base ones.
set core [at_mean_arrival core_clk]
set_input_delay  {*}$core -max 556 [get_ports {req*_ready}]
set_output_delay {*}$core -max 556 [get_ports {req*_valid req*_data[*]}]
set_input_delay  {*}$core -max 611 [get_ports {trace0_* trace1_* trace2_*} -filter "direction == input"]
set_output_delay {*}$core -max 611 [get_ports {trace0_ready trace1_ready trace2_ready}]
