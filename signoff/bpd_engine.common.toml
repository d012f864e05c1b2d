design = "designs/bpd_engine.json"

[[mode]]
name = "func"
sdc = ["constraints/bpd_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpd_engine.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bpd_engine.sdc"]

# engine ports are registered on both sides of the boundary
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
lib = "build/lib/fakeregfile_64x64.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
lib = "build/lib/fakeregfile_128x64.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into chains after synthesis, and every clock gate's test enable is tied to scan_en"

[power]
workload = "test=workload"
from_ns = "iterate_start_ns"
to_ns = "iterate_end_ns"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the engine's reset is a registered input from the top, so there is no reset bypass for test_mode to select; the pin keeps the scan interface alike at both levels"
