[tasks]
meaning
drawn

[options]
meaning: mode prove
meaning: depth 8
drawn: mode bmc
drawn: depth 20
multiclock on

[engines]
smtbmc yices

[script]
meaning: read_slang icg_latch.sv skb_framer.sv response_flag.sv --top response_flag
drawn: read_slang -D FRAMER=skb_framer_response_flag icg_latch.sv skb_framer_response_flag.sv response_flag.sv --top response_flag
prep -top response_flag
setundef -undriven -anyseq

[files]
@ROOT@/tests/formal/icg_latch.sv
@ROOT@/tests/formal/response_flag.sv
meaning: @ROOT@/rtl/skb_framer.sv
drawn: @WORK@/skb_framer_response_flag.sv
