[tasks]
proof
sanity

[options]
proof: mode prove
proof: depth 1
sanity: mode bmc
sanity: depth 34

[engines]
smtbmc yices

[script]
proof: read_verilog -formal -sv -DHELPER fp_add.sv fp_lzc.sv fp_pack.sv fp_sincos.sv fp_sincos_mutant.sv fp_sincos_miter.sv
sanity: read_verilog -formal -sv -DONE_INPUT fp_add.sv fp_lzc.sv fp_pack.sv fp_sincos.sv fp_sincos_mutant.sv fp_sincos_miter.sv
hierarchy -top miter
proc -norom
prep -top miter
flatten
setundef -zero -init
opt -fast

[files]
fp_add.sv
fp_lzc.sv
fp_pack.sv
fp_sincos.sv
fp_sincos_mutant.sv
fp_sincos_miter.sv
