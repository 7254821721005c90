rtl/skb_icg.sv
rtl/skb_clk_mux.sv
rtl/skb_sync.sv
rtl/skb_rst_sync.sv
rtl/skb_stop_ctrl.sv
rtl/skb_tap.sv
rtl/skb_cdc_fifo.sv
rtl/skb_timestamp.sv
rtl/skb_pass.sv
rtl/skb_sram.sv
rtl/skb_ring.sv
rtl/skb_aligner.sv
rtl/skb_framer.sv
rtl/skb_cmd.sv
rtl/kowloon_skb.sv
