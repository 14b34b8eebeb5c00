[tasks]
proof
sanity

[options]
proof: mode prove
proof: depth 8
sanity: mode bmc
sanity: depth 30

[engines]
smtbmc yices

[script]
proof: read_slang -D HELPER ekf_pkg.sv ekf_program.sv ekf_issue.sv ekf_issue_mutant.sv ekf_issue_miter.sv --top miter
sanity: read_slang ekf_pkg.sv ekf_program.sv ekf_issue.sv ekf_issue_mutant.sv ekf_issue_miter.sv --top miter
prep -top miter
flatten
memory_map
opt -fast
setundef -zero -init

[files]
ekf_pkg.sv
ekf_program.sv
ekf_issue.sv
ekf_issue_mutant.sv
ekf_issue_miter.sv
