[options]
mode prove
depth 6

[engines]
smtbmc yices

[script]
read_slang rob_sync.v rob_apb.v rob_apb_mutant.v apb_setup.sv --top apb_setup
prep -top apb_setup
setundef -undriven -init -zero

[files]
rob_sync.v
rob_apb.v
rob_apb_mutant.v
apb_setup.sv
