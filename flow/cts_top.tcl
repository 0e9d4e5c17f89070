# ============================================================================
# cts_top.tcl  Clock tree and repair settings of the top level
# ============================================================================

# Hand-built levels of the clk_dsp tree
set trunk_buffer       BUFx12_ASAP7_75t_L
set pad_buffer         BUFx4_ASAP7_75t_L
# Shared select inverter of the two clock muxes
set select_inverter_cell INVx4_ASAP7_75t_R

# Leaf trees built by the tree builder
set clock_root_buffer  BUFx12_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Clusters of 20 over 30 um left leaves of up to 87 ps at SS on the spread
# clk_div2 flops, which set most of the domain's skew.
set clock_cluster_size 12
set clock_cluster_um   20

# Arrival targets at SS, in ps
# SRAM k is clocked ahead of partition k's port registers by the margin of
# the capture bus hold plan. The clk_div2 leaves land inside a window just
# before the read register.
set sram_lead_ps       60
set div2_lead_ps       {0 20}

# Repair
set setup_margin       0
set hold_margin        6
