# ============================================================================
# func.sdc: functional mode constraints for the stress_engine ECO
# ============================================================================
# Times in ps, loads in fF (ASAP7 Liberty units).

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off in this mode. The shift mode leaves scan_en free.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The slices' timing views carry no transition limit, so the kit's 320 ps
# is set on every pin, theirs included.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# core_clk: request ports
# ----------------------------------------------------------------------------
# The ECO revision tightens the budgets in both directions, to 0.556 ns here
# and 0.611 ns on the trace streams, from the base's 0.444 and 0.500 ns.
set request_inputs  [get_ports {req*_ready}]
set request_outputs [get_ports {req*_valid req*_data[*]}]
set_input_delay  {*}$core -max 556 $request_inputs
set_input_delay  {*}$core -min 0   $request_inputs
set_output_delay {*}$core -max 556 $request_outputs
set_output_delay {*}$core -min 0   $request_outputs

# ----------------------------------------------------------------------------
# core_clk: trace streams
# ----------------------------------------------------------------------------
set trace_inputs  [get_ports {trace*_valid trace*_data[*]}]
set trace_outputs [get_ports {trace*_ready}]
set_input_delay  {*}$core -max 611 $trace_inputs
set_input_delay  {*}$core -min 0   $trace_inputs
set_output_delay {*}$core -max 611 $trace_outputs
set_output_delay {*}$core -min 0   $trace_outputs

# ----------------------------------------------------------------------------
# core_clk: error trigger, reset and scan
# ----------------------------------------------------------------------------
set_output_delay {*}$core -max 556 [get_ports err_trigger]
set_output_delay {*}$core -min 0   [get_ports err_trigger]

set core_inputs [get_ports {core_rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5]}]
set_input_delay  {*}$core -max 444.4 $core_inputs
set_input_delay  {*}$core -min 0     $core_inputs

set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5]}]
set_output_delay {*}$core -max 444.4 $core_outputs
set_output_delay {*}$core -min 0     $core_outputs

# ----------------------------------------------------------------------------
# ring_clk: ring, reset and scan
# ----------------------------------------------------------------------------
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n scan_in[3] scan_in[6]}]
set_input_delay  {*}$ring -max 4000 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[3] scan_out[6]}]
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Crossings between core_clk and ring_clk
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Every crossing at this level is the ring
# node's request and acknowledge handshake, whose address, data and read
# data are held stable for at least two cycles of the receiving clock
# before they are sampled, plus the quasi-static scan_en into the ring
# registers. Each direction is bounded to one core period without clock
# latency, and hold is not checked across.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
