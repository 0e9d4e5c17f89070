# ============================================================================
# acq_top.func.sdc  Top level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_mode low makes the bypass mux pass the divider and the pclk mux pass
# pclk. It is a static test-mode strap, so it gets a constant and no bound.
set_case_analysis 0 [get_ports scan_mode]

# The scan shift enable is held low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# clk_dsp
# ----------------------------------------------------------------------------
create_clock -name clk_dsp -period 1000 [get_ports clk_dsp]
set_clock_uncertainty -setup 30 [get_clocks clk_dsp]
set_clock_uncertainty -hold  10 [get_clocks clk_dsp]

# Read select. rd_sub_q is loaded one cycle after a read request and the
# read register two cycles after it, and rd_sub_q never changes at the edge
# in between, because requests are taken only on alternate cycles
# (checks/formal/readout_select.sby proves it). Setup moves to the second
# edge and hold stays at the launch edge.
set_multicycle_path -setup 2 -from [get_cells {u_readout.rd_sub_q[*]_reg}] -to [get_cells {rd_data[*]_reg}]
set_multicycle_path -hold  1 -from [get_cells {u_readout.rd_sub_q[*]_reg}] -to [get_cells {rd_data[*]_reg}]

# ----------------------------------------------------------------------------
# clk_div2
# ----------------------------------------------------------------------------
# The divider opens a clock gate for every second clk_dsp pulse, so clk_div2
# is high for the first half of every other clk_dsp period (edges 1, 2 and
# 5 of clk_dsp). It is defined on the bypass mux output, after the gate, as
# a clock on the divider register's own output stops the tree builder. With
# scan_mode low the mux passes only the gated clock, so this pin carries a
# single clock.
create_generated_clock -name clk_div2 -source [get_ports clk_dsp] -edges {1 2 5} \
    [get_pins u_clock.u_div2_mux.u_cell/Y]
set_clock_uncertainty -setup 60 [get_clocks clk_div2]
set_clock_uncertainty -hold  10 [get_clocks clk_div2]

# ----------------------------------------------------------------------------
# pclk
# ----------------------------------------------------------------------------
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold  10  [get_clocks pclk]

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
set dsp_reference  [at_mean_arrival clk_dsp]
set div2_reference [at_mean_arrival clk_div2]
set apb_reference  [at_mean_arrival pclk]

# North: sample streams into the partitions
set_input_delay {*}$dsp_reference 450 [get_ports {rx*_valid rx*_data[*]}]

# South: result port on clk_div2, its phase on clk_dsp
set_input_delay  {*}$div2_reference 800 [get_ports res_ready]
set_output_delay {*}$div2_reference 800 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$dsp_reference  800 [get_ports res_phase]

# South: scan ports, idle in this mode. Every chain starts on a pclk flop
# and leaves through a lockup latch on clk_dsp, so each end is bounded
# against its own clock.
set_input_delay  {*}$apb_reference 4000 [get_ports {scan_in[*]}]
set_output_delay {*}$dsp_reference 100 [get_ports {scan_out[*]}]

# East: APB3
set_input_delay  {*}$apb_reference 4000 \
    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_reference 5000 \
    [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# rst_dsp_n enters one two-register synchronizer on clk_dsp, and the clk_div2
# reset is made from its output on clk_dsp. Assertion reaches the clk_div2
# domain at the first clk_div2 edge at or after the fourth clk_dsp edge that
# samples the pin low, and the pin must stay low for at least two clk_dsp
# cycles (Interface specification, section 3). The path is bounded to one
# clk_dsp period, so that the pin is sampled at the next edge.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_dsp_n]
set_false_path -hold -from [get_ports rst_dsp_n] ;# asynchronous, no hold

# presetn, as rst_dsp_n, into the pclk synchronizer
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn] ;# asynchronous, no hold

# ----------------------------------------------------------------------------
# pclk crossings
# ----------------------------------------------------------------------------
# pclk is asynchronous to both core clocks. Every crossing is a synchronizer,
# a held four-phase handshake or configuration that is static while it is
# read, so each is bounded to one period of the faster clock and has no hold
# check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_dsp] ;# asynchronous, no hold

# Enable and handshake synchronizers, references into the fine correlator
set_max_delay -ignore_clock_latency 2000 -from [get_clocks pclk] -to [get_clocks clk_div2]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_div2] ;# asynchronous, no hold

# Held result and the result request into the APB side
set_max_delay -ignore_clock_latency 2000 -from [get_clocks clk_div2] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_div2] -to [get_clocks pclk] ;# asynchronous, no hold
