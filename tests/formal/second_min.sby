[tasks]
survivor drawn
port drawn path
bad_merge bad path

[options]
survivor: mode prove
survivor: depth 8
path: mode bmc
path: depth 60
multiclock on

[engines]
smtbmc yices

[script]
path: read_verilog -formal step_clock.v
survivor: read_slang sram_any.sv icg_latch.sv skb_sram.sv skb_ring.sv skb_aligner.sv skb_aligner_second_min.sv skb_framer.sv second_min_miter.sv --top second_min_miter
bad: read_slang -D OUTPUTS_ONLY sram_any.sv icg_latch.sv skb_sram.sv skb_ring.sv skb_aligner.sv skb_aligner_second_min.sv skb_framer.sv second_min_miter.sv second_min_path.sv --top second_min_miter
port: read_slang -D OUTPUTS_ONLY -D PORT_TOTAL sram_any.sv icg_latch.sv skb_sram.sv skb_ring.sv skb_aligner.sv skb_aligner_second_min.sv skb_framer.sv second_min_miter.sv second_min_path.sv --top second_min_miter
prep -top second_min_miter
setundef -undriven -anyseq
memory_map

[files]
sram_any.sv
icg_latch.sv
second_min_miter.sv
../../rtl/skb_sram.sv
../../rtl/skb_ring.sv
../../rtl/skb_aligner.sv
../../rtl/skb_framer.sv
path: second_min_path.sv
path: step_clock.v
drawn: skb_aligner_second_min.sv ../../build/formal/second_min/survivor.sv
bad_merge: skb_aligner_second_min.sv ../../build/formal/second_min/bad_merge.sv
