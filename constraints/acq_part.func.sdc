# ============================================================================
# acq_part.func.sdc  Partition constraints, functional mode (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# clk_dsp
# ----------------------------------------------------------------------------
create_clock -name clk_dsp -period 1000 [get_ports clk_dsp]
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
# Scan enable is held low in functional operation. The shift mode times it.
set_case_analysis 0 [get_ports scan_en]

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

# North: sample stream from the top's port buffers
set rx_ports [get_ports {rx_valid rx_data[*]}]
set_input_delay {*}$outside -max 450 $rx_ports
set_input_delay {*}$outside -min 450 $rx_ports

# South: configuration and reset from top registers beside the south edge.
# Those registers sit on the same column driver as the partition, so they
# launch at its mean arrival. The maximum is a clock-to-output of about
# 60 ps at SS with up to 40 um of wire and a buffer, doubled as the top's
# share. The minimum stays below the 28 ps clock-to-output of DFFHQNx1 at FF.
set config_ports [get_ports {rst_n cfg_enable cfg_thresh[*]}]
set_input_delay {*}$outside -max 200 $config_ports
set_input_delay {*}$outside -min 20  $config_ports

# South: capture bus to the data pins of SRAM k, with no top register.
# SRAM k is clocked 60 ps at SS (33 ps at FF) before the partition's port
# registers, both from column driver k. Under the 5% derates, with a
# partition tree of 250 ps at SS (142 ps at FF):
#   setup, SS: 50 ps SRAM setup + 10 ps of wire + 0.95 * 60 ps offset
#              = 117 ps, taken as 120 ps
#   hold,  FF: 1.05 * 109 + 50 - 1.05 * 142 = 15.4 ps after the reference,
#              so -min -15.4 ps. At SS the same sum gives +13 ps, so the
#              FF figure binds in both corners.
# A further 10 ps is kept for the common-path credit that this level gets
# between its port register and the reference register, which the whole
# design does not give. cap_valid and det_valid reach the SRAM's enable
# pins through the top's capture control in the same cycle, so they carry
# the same hold requirement and the top's logic budget of 500 ps.
set_output_delay {*}$outside -max 120 [get_ports {cap_data[*]}]
set_output_delay {*}$outside -min -25 [get_ports {cap_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports {cap_valid det_valid}]
set_output_delay {*}$outside -min -25 [get_ports {cap_valid det_valid}]

# South: detection position to the capture control registers
set_output_delay {*}$outside -max 500 [get_ports {det_pos[*]}]
set_output_delay {*}$outside -min 0   [get_ports {det_pos[*]}]

# South: scan ports. A lockup latch of the top, open while clk_dsp is low,
# feeds scan_in, so its data changes only after the falling edge. scan_out
# goes to the next lockup latch, which closes at the rising edge.
set_input_delay  {*}$outside -max 600 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 500 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
