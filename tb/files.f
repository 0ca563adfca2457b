+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tb/models/sg13g2_slgcp_1.v
rtl/sram_512x64.sv
rtl/clock_gate.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/demod_input.sv
rtl/frame_control.sv
rtl/broadband_unit.sv
rtl/running_sum.sv
rtl/band_filter.sv
rtl/band_detector.sv
rtl/record_builder.sv
rtl/event_fifo.sv
rtl/event_output.sv
rtl/das_frontend.sv
tb/das_frontend_tb.sv
