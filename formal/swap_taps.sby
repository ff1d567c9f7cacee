[tasks]
prove

[options]
mode prove
depth 24

[engines]
smtbmc yices

[script]
read_slang --top swap_taps_check swap_taps.sv coef_store.sv store_ram_free.sv
prep -top swap_taps_check
setundef -undriven -anyseq

[files]
formal/swap_taps.sv
formal/store_ram_free.sv
rtl/coef_store.sv
