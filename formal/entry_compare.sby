# The two mutants of line_entry.v that the bench leaves, and one that must fail
[tasks]
ready_guard proof
wait_grant proof
no_grant_wait proof fail
ready_guard_reach reach
wait_grant_reach reach

[options]
proof: mode prove
fail: expect fail
reach: mode cover
reach: depth 12

[engines]
proof: abc pdr
reach: smtbmc

[script]
read_verilog -sv clock_gate_open.v
read_verilog -sv line_entry.v
read_verilog -sv line_entry_changed.v
read_verilog -sv -formal entry_compare.sv
prep -flatten -top entry_compare
zinit -all

[files]
clock_gate_open.v
../rtl/line_entry.v
entry_compare.sv
../build/formal/survivors/after_cycle.vh
ready_guard: line_entry_changed.v ../build/formal/survivors/ready_guard.v
ready_guard_reach: line_entry_changed.v ../build/formal/survivors/ready_guard.v
wait_grant: line_entry_changed.v ../build/formal/survivors/wait_grant.v
wait_grant_reach: line_entry_changed.v ../build/formal/survivors/wait_grant.v
no_grant_wait: line_entry_changed.v ../build/formal/survivors/no_grant_wait.v
