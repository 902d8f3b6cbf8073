# Macros, scan and crossings of both grades, closed and after the Vt ECO

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "the core and ring resets are asynchronous inputs, each taken through a two-flop synchronizer in its own domain; the ring reset also passes one in clk, which holds off the taking of a committed set while the ring is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_config.request_reg", "u_ring.u_config.acknowledge_reg", "u_ring.u_status.request_reg", "u_ring.u_status.acknowledge_reg"]
reason = "request and acknowledge of the two four-phase handshakes between ring_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config.held_set[*]_reg"]
reason = "the committed set changes only while its request is low, once the ring reset has reached the request, and the core loads it on the synchronized request only while the synchronized ring reset is high, which it becomes only after the ring reset has reached the request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_status.snapshot[*]_reg"]
reason = "the status snapshot is held stable while its acknowledge is high, and the ring side loads it through a clock gate enabled by the synchronized acknowledge"

# Runs of the top's bench beyond the twelve that the bench check takes, for
# the three faults of the RTL changes bd49cca and 9a49b89
[[extra_bench]]
top = "mlse_tb"
files = ["tb/mlse_tb.sv"]
plusargs = ["+test=power_up +verilator+rand+reset+2 +verilator+seed+17", "+test=back_to_back", "+test=commit_merge"]

# The one-bank stream at each of the eight read phases, after a core reset
[[extra_bench]]
top = "mlse_phase_tb"
files = ["tb/mlse_phase_tb.sv"]
plusargs = ["+test=read_phases"]

[[fault]]
name = "power_up_take"
patch = "tests/cases/faults/power_up.patch"
command = "make bench-run TEST=power_up ARGS='+verilator+rand+reset+2 +verilator+seed+17'"
says = "[bench] FAIL power_up"

[[fault]]
name = "back_to_back_seeds"
patch = "tests/cases/faults/back_to_back.patch"
command = "make bench-run TEST=back_to_back"
says = "[bench] FAIL back_to_back"

[[fault]]
name = "commit_replaced"
patch = "tests/cases/faults/commit_merge.patch"
command = "make bench-run TEST=commit_merge"
says = "[bench] FAIL commit_merge"

[[fault]]
name = "queue_gap_kept"
patch = "tests/cases/faults/queue_shift.patch"
command = "make bench-run TEST=read_phases"
says = "[bench] FAIL read_phases"
