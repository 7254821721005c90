[tasks]
survivor
bad_count

[options]
survivor: mode prove
survivor: depth 8
bad_count: mode bmc
bad_count: depth 80
multiclock on

[engines]
survivor: smtbmc yices
bad_count: smtbmc yices

[script]
survivor: read_slang -D KEPT_COUNT -D MUTANT=skb_aligner_kept_count sram_any.sv icg_latch.sv skb_sram.sv skb_ring.sv skb_aligner.sv skb_aligner_kept_count.sv skb_framer.sv second_min_miter.sv --top second_min_miter
bad_count: read_slang -D KEPT_COUNT -D OUTPUTS_ONLY -D MUTANT=skb_aligner_kept_count sram_any.sv icg_latch.sv skb_sram.sv skb_ring.sv skb_aligner.sv skb_aligner_kept_count.sv skb_framer.sv second_min_miter.sv --top second_min_miter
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
survivor: skb_aligner_kept_count.sv ../../build/formal/kept_count/survivor.sv
bad_count: skb_aligner_kept_count.sv ../../build/formal/kept_count/bad_count.sv
