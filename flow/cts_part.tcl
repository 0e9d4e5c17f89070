# ============================================================================
# cts_part.tcl  Clock tree and repair settings of the partition
# ============================================================================

# Clock tree
set clock_root_buffer  BUFx12_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_um   30

# Repair
set setup_margin       0
# The flat run of the whole design read hold inside a block a few ps worse
# than the block alone, so each block keeps that much in hand.
set hold_margin        6
