# registers that the patch changes or adds, by rtl name
u_config_sync.fabric_ready new: both resets seen together clear it, the fabric reset's release sets it
u_config_sync.size_valid cleared while fabric_ready is low
u_config_sync.accepted cleared while fabric_ready is low
u_status_sync.pending_count[0] cleared while both resets are seen together
u_status_sync.pending_count[1] cleared while both resets are seen together
u_fabric_reset_core_sync.first_stage new: fabric_rst_n synchronized to core_clk
u_fabric_reset_core_sync.second_stage new: fabric_rst_n synchronized to core_clk
