design = "design.json"
# the whole die with four engines takes several times a block's run
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/longan_bpd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/longan_bpd.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/longan_bpd.sdc"]

# TAP pins in scan shift, with tck at 10 ns
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# tester side of every scan chain
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]
lib = "build/lib/fakeram_256x64.lib"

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

# input FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.write_gray*", "u_input_fifo.in_reset_flag*", "u_input_fifo.in_ack*"]
reason = "write pointer in Gray code and the input side's reset handshake, each through a two-stage synchronizer into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.read_gray*", "u_input_fifo.core_reset_flag*", "u_input_fifo.core_ack*"]
reason = "read pointer in Gray code and the core side's reset handshake, each through a two-stage synchronizer into clk_in; the Gray pointer's top bit and the binary count's are one register, which the final netlist names read_gray[4]"

[[crossing]]
scheme = "qualified"
from = ["u_input_fifo.entries*"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written"

# memory BIST
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_request*"]
reason = "level request from the TAP, synchronized into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_controller.acknowledge*", "u_mbist_controller.done*", "u_mbist_controller.aborted*", "u_mbist_controller.fail*"]
reason = "acknowledge and status flags, synchronized into tck; the flags hold once done is set"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_in_n"]
reason = "each reset pin passes a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_reset_sync_tck.*"]
reason = "trst_n passes a two-stage synchronizer for the TAP's synchronously reset flops"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP controller and its update stages asynchronously, and the test equipment holds TMS high while trst_n is released, so the controller stays in Test-Logic-Reset across the release"

# a stuck bit in one macro model must be caught by the memory BIST run through the TAP
[[fault]]
patch = "tests/faults/bist_stuck_bit.patch"
fails = "bench:run/test=bist"

# the bump feed points follow the committed bump map and the grid
[[rebuilt]]
committed = "signoff/longan_bpd.sources.toml"
built = "build/longan_bpd/power_sources.toml"
