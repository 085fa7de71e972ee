# Aqaba-WPA sign-off configuration, flat block
include = "signoff/aqaba_wpa.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/aqaba_wpa/results/asap7/aqaba_wpa/base/1_2_yosys.v"
odb = "build/aqaba_wpa/results/asap7/aqaba_wpa/base/6_final.odb"
gds = "build/aqaba_wpa/results/asap7/aqaba_wpa/base/6_final.gds"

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
from = ["rst_core_n", "rst_dp_n", "rst_dq_n"]
reason = "asynchronous reset pins, each taken through a two-flop reset_sync on clk_core"

# Scan inserted by the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after floorplan and global placement"
