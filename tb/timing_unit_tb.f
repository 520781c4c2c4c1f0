// =============================================================================
// timing_unit_tb.f
// Simulator file list of the top-level testbench
// =============================================================================
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
+define+FUNCTIONAL
+define+UNIT_DELAY=
rtl/timing_unit_pkg.sv
rtl/synchronizer.sv
rtl/clock_gate.sv
rtl/round_robin_arbiter.sv
rtl/descriptor_ram.sv
rtl/angle_generator.sv
rtl/queue_table.sv
rtl/refill_arbiter.sv
rtl/return_crossbar.sv
rtl/descriptor_store.sv
rtl/event_queue.sv
rtl/control_registers.sv
rtl/host_interface.sv
rtl/compare_cell.sv
rtl/base_pipeline.sv
rtl/return_decoder.sv
rtl/request_arbiter.sv
rtl/event_arbiter.sv
rtl/partition_registers.sv
rtl/channel_output.sv
rtl/compare_partition.sv
rtl/timing_unit.sv
tb/timing_unit_model.sv
tb/timing_unit_tb.sv
