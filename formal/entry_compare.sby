# Two mutants of line_entry.v, a change that must fail, and decide's view with one rule broken
[tasks]
wait_grant proof
ready_guard proof fail
no_grant_wait proof fail
decide_cancel proof fail
decide_service proof fail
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
~decide_cancel: ../build/formal/survivors/after_cycle.vh
decide_cancel: after_cycle.vh ../build/formal/survivors/after_cycle_cancel.vh
~decide_service: ../build/formal/survivors/way_live.vh
decide_service: way_live.vh ../build/formal/survivors/way_live_service.vh
ready_guard: line_entry_changed.v ../build/formal/survivors/ready_guard.v
ready_guard_reach: line_entry_changed.v ../build/formal/survivors/ready_guard.v
wait_grant: line_entry_changed.v ../build/formal/survivors/wait_grant.v
wait_grant_reach: line_entry_changed.v ../build/formal/survivors/wait_grant.v
no_grant_wait: line_entry_changed.v ../build/formal/survivors/no_grant_wait.v
decide_cancel: line_entry_changed.v ../build/formal/survivors/unchanged.v
decide_service: line_entry_changed.v ../build/formal/survivors/unchanged.v
