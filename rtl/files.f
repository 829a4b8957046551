rtl/htt_sync.sv
rtl/htt_reset_sync.sv
rtl/htt_clock_gate.sv
rtl/htt_sram_512x32.sv
rtl/htt_sram_256x32.sv
rtl/htt_apb.sv
rtl/htt_regs.sv
rtl/htt_window_match.sv
rtl/htt_rx.sv
rtl/htt_brx.sv
rtl/htt_order.sv
rtl/htt_queue.sv
rtl/htt_tx.sv
rtl/htt_databuf.sv
rtl/htt_databuf_br.sv
rtl/htt_tags.sv
rtl/htt_tunnel.sv
