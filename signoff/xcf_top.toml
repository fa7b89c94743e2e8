include = ["signoff/xcf_top.limits.toml", "signoff/xcf_top.bumps.toml"]
design = "design.json"
patience = 3

# The partition's views, one timing view a corner
[vars]
partition_views = "build/xcf_partition/views"
partition_typical = "typical"
partition_fast = "fast"

[files]
synth = "build/xcf_top/synth/synth.v"
def = "build/xcf_top/final.def"
gds = "build/xcf_top/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/xcf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/xcf_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "xcf_partition"
lef = "$partition_views/xcf_partition.lef"
gds = "build/xcf_partition/final.gds"
lib = { slow = "$partition_views/xcf_partition.slow.lib", typical = "$partition_views/xcf_partition.$partition_typical.lib", fast = "$partition_views/xcf_partition.$partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0, "u_partition_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and the chains stitched after placement. The RTL leaves scan_in unread and scan_out low, and ties low each partition's scan_in pins, which the stitched chains drive. With scan_en low the partitions ignore those pins, so they are held low for the comparison."

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin enters a two-stage synchronizer on its own clock, and the release reaches the logic through the reset pipeline"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.u_access.acknowledge_q"]
reason = "four-phase handshake of the top's ring node: the request enters clk and the acknowledge enters ring_clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data", "u_ring_node.u_access.status_q", "u_ring_node.u_access.data_q"]
reason = "held words of the handshake: loaded before the request rises or with the acknowledge, and read only behind the other side's synchronized level"


# COMMITTED VIEWS
[[rebuilt]]
committed = "views/xcf_top/xcf_top.lef"
built = "build/xcf_top/views/xcf_top.lef"

[[rebuilt]]
committed = "views/xcf_top/xcf_top.ss.lib"
built = "build/xcf_top/views/xcf_top.slow.lib"

[[rebuilt]]
committed = "views/xcf_top/xcf_top.tt.lib"
built = "build/xcf_top/views/xcf_top.typical.lib"

[[rebuilt]]
committed = "views/xcf_top/xcf_top.ff.lib"
built = "build/xcf_top/views/xcf_top.fast.lib"

# RELEASES 1.3.1 AND 1.3.2 AGAINST RELEASE 1.3
# The start is release 1.3's final layout, built from its own commit by
# flow/release.mk. The change of release 1.3.1 adds cells in an incremental
# placement, which moves no cell of the start, so placement is kept and the
# base layers are not (README, section Release 1.3.1). Release 1.3.2 changes
# no cell of the top.
[frozen]
start = "build/release-1.3/tree/build/xcf_top/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "release 1.3.1 makes the saturating counters on release 1.3's layout; release 1.3's spares could not carry them, so new cells were placed incrementally"
