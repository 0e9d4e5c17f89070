# ============================================================================
# acq_top.shift.sdc  Top level constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_mode high makes both clock muxes pass clk_dsp, so every flop of the top
# and of the partitions is on the clk_dsp pin. clk_div2 and pclk do not exist
# in this mode.
set_case_analysis 1 [get_ports scan_mode]

# scan_en stays free. It is also the test enable of the reference words'
# clock gates, and held at 1 it would make OpenSTA disable the gates' only
# rising arc and leave the registers behind them without a clock.

# ----------------------------------------------------------------------------
# clk_dsp
# ----------------------------------------------------------------------------
create_clock -name clk_dsp -period 10000 [get_ports clk_dsp]
set_clock_uncertainty -setup 30 [get_clocks clk_dsp]
set_clock_uncertainty -hold  10 [get_clocks clk_dsp]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM Liberty is typical only, so its derate is doubled.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set dsp_reference [at_mean_arrival clk_dsp]

# Scan ports, at the tester's 100 MHz
set_input_delay  {*}$dsp_reference 4000 [get_ports {scan_in[*]}]
set_output_delay {*}$dsp_reference 4000 [get_ports {scan_out[*]}]

# scan_en is timed as data, through the shift cycles and the capture cycle
# after them. Every partition takes it at its pin within 0 to 2000 ps of its
# own mean clock arrival. The pin gets 1000 ps, which leaves 1000 ps for the
# buffered net of up to 300 um from the south pin to the outer partitions and
# for the offset between the top's mean arrival and a partition's.
set_input_delay {*}$dsp_reference -max 1000 [get_ports scan_en]
set_input_delay {*}$dsp_reference -min 0    [get_ports scan_en]

# Functional ports keep their functional budgets, now against clk_dsp,
# because the flops behind them still time their data pins in shift.
set_input_delay  {*}$dsp_reference 450  [get_ports {rx*_valid rx*_data[*]}]
set_input_delay  {*}$dsp_reference 800  [get_ports res_ready]
set_output_delay {*}$dsp_reference 800  [get_ports {res_valid res_data[*] res_phase}]
set_input_delay  {*}$dsp_reference 4000 \
    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$dsp_reference 5000 \
    [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# Both reset pins still enter their two-register synchronizers, now clocked by
# clk_dsp. Each is bounded to one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_dsp_n]
set_false_path -hold -from [get_ports rst_dsp_n] ;# asynchronous, no hold

# presetn, as rst_dsp_n
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn] ;# asynchronous, no hold
