// ============================================================================
// files.f
// Sources of the top-level testbench
// ============================================================================

// package
rtl/cla_pkg.sv

// design
rtl/cla_bank.sv
rtl/cla_clock_gate.sv
rtl/cla_column.sv
rtl/cla_config.sv
rtl/cla_count_sum.sv
rtl/cla_crossbar.sv
rtl/cla_lockup_latch.sv
rtl/cla_partition.sv
rtl/cla_popcount.sv
rtl/cla_reset_sync.sv
rtl/cla_sequencer.sv
rtl/cla_sram.sv
rtl/cla_stream_in.sv
rtl/cla_stream_out.sv
rtl/cla_top.sv

// memory model
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv

// testbench
tb/cla_top_tb.sv
