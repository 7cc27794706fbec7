# Sign-off settings shared by every level of the block: the released versions and the
# 1.2 GHz grade

# Port budgets that the limits leave open
# The scan ports keep the functional budget of their chain's clock in func, and the
# functional ports keep their func budgets in shift, so every port is timed in both modes.
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "cam_in_*"
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "cam_out_*"
modes = ["shift"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and scan_out is tied low in the RTL"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each caught by npu_reset_sync in both clock domains"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the reset pins are held inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge", "u_ring.status_request", "u_ring.status_acknowledge", "u_ring_reset_sync.u_sync.stage2",
    "u_core_reset_in_ring.u_sync.stage2"]
reason = "four-phase handshakes of the configuration commit and the status snapshot, and the ring's own reset and its copy of the core reset seen by the core, each through npu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.committed", "u_ring.snapshot"]
reason = "held register values, taken only under the synchronized request of their handshake"

# Power on the sustained workload
[power]
workload = "test=workload"
