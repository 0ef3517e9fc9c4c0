include = "signoff/ecb.limits.toml"
design = "design.json"
patience = 4

# -D results=FOLDER judges a copy of the flow's results kept elsewhere
[vars]
results = "build/flow/results/asap7/ecb/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; functional mode holds the test controls at 0"

[power]
workload = "test=workload"

[[coverage.exclude]]
module = "ecb_clocks"
text = ["else if (timer != 4'd15)"]
reason = "the release at a timer of 9 clears rst and with it the timer, so the timer never reaches its limit of 15"

[[coverage.exclude]]
module = "ecb_ring"
text = ["end else if (~ack_ring) begin"]
reason = "the acknowledge falls within three clk_core cycles and two clk_ring cycles of the request, while a new packet needs at least six clk_ring cycles (three words out, three in, or a ring reset of four and three words in) to reach DECIDE, so DECIDE never finds it still high"
