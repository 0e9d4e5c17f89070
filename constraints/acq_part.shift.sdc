# ============================================================================
# acq_part.shift.sdc  Partition constraints, scan shift mode (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# clk_dsp
# ----------------------------------------------------------------------------
create_clock -name clk_dsp -period 10000 [get_ports clk_dsp]
set_clock_uncertainty -setup 30 [get_clocks clk_dsp]
set_clock_uncertainty -hold  10 [get_clocks clk_dsp]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The partition has no clock gate or test mux, so no case analysis applies.
# scan_en stays free and is timed as data, which covers both the shift
# cycles and the capture cycle that follows them.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4  [all_outputs]
# Each capture bit drives an SRAM data pin (5 fF) over about 25 um of M6.
set_load 10 [get_ports {cap_data[*]}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_dsp]

# Scan enable from the top's south pin, buffered across the strip
set_input_delay {*}$outside -max 2000 [get_ports scan_en]
set_input_delay {*}$outside -min 0    [get_ports scan_en]

# Scan chains. The top's entry lockup latch opens at the falling edge, so
# scan_in changes only after 5000 ps. The exit latch closes at the rising
# edge, so scan_out needs its setup and the wire before that edge.
set_input_delay  {*}$outside -max 5500 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 5000 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 100  [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]

# Functional ports keep their functional budgets. The logic around them
# does not change with the period, and capture cycles use these paths.
set rx_ports [get_ports {rx_valid rx_data[*]}]
set_input_delay {*}$outside -max 450 $rx_ports
set_input_delay {*}$outside -min 450 $rx_ports

set config_ports [get_ports {rst_n cfg_enable cfg_thresh[*]}]
set_input_delay {*}$outside -max 200 $config_ports
set_input_delay {*}$outside -min 20  $config_ports

# Capture bus: the hold requirement of the functional mode holds here too,
# because the clock tree and the SRAM pins are the same.
set_output_delay {*}$outside -max 120 [get_ports {cap_data[*]}]
set_output_delay {*}$outside -min -25 [get_ports {cap_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports {cap_valid det_valid}]
set_output_delay {*}$outside -min -25 [get_ports {cap_valid det_valid}]
set_output_delay {*}$outside -max 500 [get_ports {det_pos[*]}]
set_output_delay {*}$outside -min 0   [get_ports {det_pos[*]}]
