include = "signoff/xcf_partition.limits.toml"
design = "designs/xcf_partition.json"
patience = 2

[files]
synth = "build/xcf_partition/synth/synth.v"
def = "build/xcf_partition/final.def"
gds = "build/xcf_partition/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/xcf_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/xcf_partition.shift.sdc"]

# PORT BUDGETS FROM THE TOP FLOORPLAN
[[timing.port]]
name = ["slice_*"]
modes = ["func"]
input_ns = [-0.050, 0.440]
output_ns = [0.020, 0.440]

[[timing.port]]
name = ["xbar_*", "retire_*", "clear_*", "rst_n", "scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_out[0]", "scan_out[1]", "scan_out[2]"]
modes = ["func"]
input_ns = [0.010, 0.620]
output_ns = [-0.005, 0.620]

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "scan_in[3]", "scan_out[3]"]
modes = ["func"]
input_ns = [0.020, 2.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and the chains stitched after placement. The RTL leaves scan_in unread and scan_out low."

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode acts only on the top's reset synchronizers; the partition keeps the pin so that every partition scan control matches the top's"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.u_access.acknowledge_q"]
reason = "four-phase handshake of the ring node: the request enters clk and the acknowledge enters ring_clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data", "u_ring_node.u_access.status_q", "u_ring_node.u_access.data_q"]
reason = "held words of the handshake: loaded before the request rises or with the acknowledge, and read only behind the other side's synchronized level"

# RELEASE 1.3.2 AGAINST RELEASE 1.3
# The start is release 1.3's final layout, built from its own commit by
# flow/release.mk. The changes of releases 1.3.1 and 1.3.2 add cells in an
# incremental placement, so placement and base layers are not kept (README,
# section Release 1.3.2).
[frozen]
start = "build/release-1.3/tree/build/xcf_partition/final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 1.3.2 makes the saturating counters of release 1.3.1 and the stall count over held lines on release 1.3's layout; release 1.3's spares could not carry the counters, so new cells were placed incrementally"

[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeregfile_64x64 = 2.0 }

# COMMITTED VIEWS
[[rebuilt]]
committed = "views/xcf_partition/xcf_partition.lef"
built = "build/xcf_partition/views/xcf_partition.lef"

[[rebuilt]]
committed = "views/xcf_partition/xcf_partition.ss.lib"
built = "build/xcf_partition/views/xcf_partition.slow.lib"

[[rebuilt]]
committed = "views/xcf_partition/xcf_partition.tt.lib"
built = "build/xcf_partition/views/xcf_partition.typical.lib"

[[rebuilt]]
committed = "views/xcf_partition/xcf_partition.ff.lib"
built = "build/xcf_partition/views/xcf_partition.fast.lib"
