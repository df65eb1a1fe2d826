# ============================================================================
# rtl_files.mk : SystemVerilog sources of each level
# ============================================================================

# Partition, in compilation order
RTL_dmu_tile := \
    rtl/dmu_pkg.sv \
    rtl/dmu_sram_64x256.sv \
    rtl/dmu_sram_256x128.sv \
    rtl/dmu_cache.sv \
    rtl/dmu_miss_fifo.sv \
    rtl/dmu_reorder_buffer.sv \
    rtl/dmu_lane.sv \
    rtl/dmu_lane_queue.sv \
    rtl/dmu_arbiter.sv \
    rtl/dmu_rotator.sv \
    rtl/dmu_bank.sv \
    rtl/dmu_tile.sv

# Top, which reads the partition as a hardened block
RTL_dmu := \
    $(RTL_dmu_tile) \
    rtl/dmu_sync.sv \
    rtl/dmu_reset_sync.sv \
    rtl/dmu_regfile_64x64.sv \
    rtl/dmu_input.sv \
    rtl/dmu_request_crossbar.sv \
    rtl/dmu_response_crossbar.sv \
    rtl/dmu_head_buffer.sv \
    rtl/dmu_packer.sv \
    rtl/dmu_row_fifo.sv \
    rtl/dmu_output_stage.sv \
    rtl/dmu_load.sv \
    rtl/dmu_control.sv \
    rtl/dmu_status.sv \
    rtl/dmu.sv

# Models of the memories, for simulation only
RTL_models := \
    rtl/macros/fakeram7_64x256.sv \
    rtl/macros/fakeregfile_64x64.sv
