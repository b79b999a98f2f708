# ============================================================================
# shift.sdc: shadow_slice scan shift mode
# ============================================================================

# Units are ps and fF, as in the ASAP7 Liberty.
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register file has only a typical view, so it is derated by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift at 100 MHz on both clocks. The functional mode holds scan_en
# low. Here scan_en is not held: it is an input of both clocks (below), so
# that its paths to every scan select and clock gate SE pin are timed for
# setup and hold, and the switch between shift and capture is checked.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------
# Every port has 40% of the 10 ns shift period outside the slice.
set core [at_mean_arrival core_clk]

set core_inputs [get_ports {evt_valid evt_data[*] issue_valid[*] issue_data[*]
                            armed age_limit[*] core_rst_n
                            scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0    $core_inputs

set core_outputs [get_ports {err_pulse done_valid done_tag[*]
                             scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ----------------------------------------------------------------------------
# ring_clk interfaces
# ----------------------------------------------------------------------------
set ring [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n scan_in[3]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0    $ring_inputs

# scan_en reaches registers of both clocks and is timed at each clock's
# registers against that clock. Its paths from one clock's input delay to
# the other clock's registers are the asynchronous pairs, bounded to one
# shift period without clock latency and not checked for hold.
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0    [get_ports scan_en]
set_input_delay {*}$ring -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0    -add_delay [get_ports scan_en]
foreach {launch capture} {core_clk ring_clk ring_clk core_clk} {
  set_max_delay -ignore_clock_latency 10000 -from [get_clocks $launch] -through [get_ports scan_en] \
    -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -through [get_ports scan_en] -to [get_clocks $capture]
}

set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[3]}]
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Static slice number
# ----------------------------------------------------------------------------
# slice_id is tied to the instance number at the top and never changes, so
# it has no hold check. Setup keeps the functional bound of 1111 ps.
set_max_delay -ignore_clock_latency 1111 -from [get_ports {slice_id[*]}]
set_false_path -hold -from [get_ports {slice_id[*]}]

# ----------------------------------------------------------------------------
# Crossings between core_clk and ring_clk
# ----------------------------------------------------------------------------
# The ring node hands a request to the core side by a request and
# acknowledge handshake. Each flag passes a two-stage synchroniser, and the
# request word and the core's answer are held stable while the flags are
# up. Paths from these registers to the other clock are bounded by one core
# period so that they settle before the flag is seen, and have no hold check.

# Request flag and request word, from the ring to the core side
set ring_to_core [get_cells {u_ring_node.request$* u_ring_node.request_word*}]
set_max_delay -ignore_clock_latency 1111 -from $ring_to_core -to [get_clocks core_clk]
set_false_path -hold -from $ring_to_core -to [get_clocks core_clk]

# Acknowledge, alive flag and the core's answer, back to the ring
set core_to_ring [get_cells {u_ring_node.acknowledge$* u_ring_node.alive$*
                             u_ring_node.core_status* u_ring_node.core_read_data*}]
set_max_delay -ignore_clock_latency 1111 -from $core_to_ring -to [get_clocks ring_clk]
set_false_path -hold -from $core_to_ring -to [get_clocks ring_clk]
