# Aqaba-WPA sign-off configuration, flat block
include = "signoff/aqaba_wpa.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/aqaba_wpa/results/asap7/aqaba_wpa/base/1_2_yosys.v"
odb = "build/aqaba_wpa/results/asap7/aqaba_wpa/base/6_final.odb"
gds = "build/aqaba_wpa/results/asap7/aqaba_wpa/base/6_final.gds"

# Spacing at short edges, which the kit's deck does not measure
[decks]
own = ["signoff/metal_spacing.drc"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros with the project's own behavioural models
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Reset pins
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_dp_n", "rst_dq_n"]
reason = "asynchronous reset pins, each taken through a two-flop reset_sync on clk_core"

# Scan inserted by the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after floorplan and global placement"

# Lockup latches at the end of the chains through the divider flops
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the divider flops are clocked at the root of clk_core, ahead of the registers, so each is followed in its chain by a latch open while that clock is low, which passes its state on half a period later (flow/scan_stitch.tcl)"

# Reserved fields of the ports
[[allow]]
what = "unread_input"
names = ["desc_data[68]", "desc_data[69]", "desc_data[70]", "desc_data[71]", "desc_data[72]", "desc_data[73]", "desc_data[74]", "desc_data[75]", "desc_data[76]", "desc_data[77]", "desc_data[78]", "desc_data[79]"]
reason = "descriptor bits 79:68 are reserved and not checked (interface specification, descriptor format)"

[[allow]]
what = "constant_output"
names = ["cpl_data[22]", "cpl_data[23]", "cpl_data[24]", "cpl_data[25]", "cpl_data[26]", "cpl_data[27]", "cpl_data[28]", "cpl_data[29]", "cpl_data[30]", "cpl_data[31]"]
reason = "completion record bits 31:24 are 0, and the status field 23:20 takes only the values 0 to 2, so its bits 23:22 are 0 (interface specification, completion record)"

[[allow]]
what = "constant_output"
names = ["ltx_req_txid[8]", "ltx_dat_txid[8]"]
reason = "the TXID way field is three bits wide for up to 5 tracker ways, and at TRACKER_WAYS = 4 its top bit is 0 (interface specification, link request and data)"

[[allow]]
what = "unread_input"
names = ["lrx_snp_opcode[0]", "lrx_snp_opcode[1]"]
reason = "SNP_INV is the only snoop the link sends, other opcode values are reserved, and every snoop is answered as a SNP_INV (interface specification, snoop sub-channel)"

# Ports outside the interface budgets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan and phase pins in func
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "phase_*"
modes = ["func"]
output_ns = [0.0, 0.3]

# Every port in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Packed 128 B descriptors at offset 32, an open case of the design
[[goal]]
figure = "bench_packed128_bytes_per_core_cycle"
min = 32.0

# Each write kind alone and the mix, at round trips of 255 and 250 ns with the
# descriptor lead that the specification gives for full rate (test=stride)
[[goal]]
figure = "bench_bytes_per_core_cycle_full_255"
min = 32.0

[[goal]]
figure = "bench_bytes_per_core_cycle_partial_255"
min = 32.0

[[goal]]
figure = "bench_bytes_per_core_cycle_push_255"
min = 32.0

[[goal]]
figure = "bench_bytes_per_core_cycle_mix_255"
min = 32.0

[[goal]]
figure = "bench_bytes_per_core_cycle_full_250"
min = 32.0

[[goal]]
figure = "bench_bytes_per_core_cycle_partial_250"
min = 32.0

[[goal]]
figure = "bench_bytes_per_core_cycle_push_250"
min = 32.0

[[goal]]
figure = "bench_bytes_per_core_cycle_mix_250"
min = 32.0

# Three-line writes, first and last line partial, with descriptors as fast as
# desc_ready takes them, at round trips of 100 and 140 ns (test=stride)
[[goal]]
figure = "bench_bytes_per_core_cycle_three_line_100"
min = 32.0

[[goal]]
figure = "bench_bytes_per_core_cycle_three_line_140"
min = 32.0

# Mixed kinds on fresh 4 KB pages, descriptors as fast as desc_ready takes them
# and every beat at least 11 lines behind its descriptor, at 250 ns: the worst
# of stream seeds 1 to 12 (test=page_mix)
[[goal]]
figure = "bench_bytes_per_core_cycle_page_mix_250_worst"
min = 32.0
