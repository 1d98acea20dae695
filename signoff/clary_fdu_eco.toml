# candidate exclusion and the ring crossing repair, made as an ECO on the routed release layout
# of clary_fdu, under the release level's locked limits; the design is the patched copy of the sources
include = "signoff/clary_fdu.limits.toml"
design = "build/eco_src/design.json"

[files]
synth = "build/eco/synth/clary_fdu.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# The ECO keeps the release layout's ports, pins, outline and placement. It removes no logic
# cell; the fillers that come out under the sites of new cells are not counted here, and the
# ECO's report lists them.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# The change's own estimate, not the specification's targets. A lane adds three flag registers
# and 18 gates for their load conditions and inputs, the decision stage one gate a compare and
# one inverter a flag, and the ring crossing one gate on the copy's clock gate enable: 72 cells
# at 3 lanes, with room for one hold delay cell a new register. Each new cell drives a new
# net, and a lane's 38 release nets gain a pin (its condition registers' outputs, clocks, scan
# enables and chain links), as do the compare registers' outputs and six ring nets (rst_q_n and
# its complement, the request, both synchroniser stages and the old copy enable): 198 nets,
# with a quarter more for wires that the router moves aside.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 81

[[goal]]
figure = "nets_rerouted"
max = 248
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# port conditions that chip integration assumes: a BUFx4 drives every input
# and each output sees 4 fF
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# scan shift at 200 MHz: ports get one fifth of the 5 ns period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ring to core crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request"]
reason = "four-phase request from the ring, taken by a two-flop synchroniser on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ack", "u_ring.need"]
reason = "acknowledge and set-needed levels from the core, each taken by a two-flop synchroniser on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.update_reg*"]
reason = "the update registers hold still from the request until the acknowledge returns, ring_rst_n leaves them as they are, and the core copies them only out of reset and when the synchronised request is new"

# register names that synthesis writes otherwise than the RTL reader
[[retimed]]
registers = ["u_lane*.u_core.h_rate_floor*", "u_lane*.u_core.g_rem*", "u_lane*.u_core.pick_prev*", "u_lane*.u_core.g_floor_gtk*", "u_lane*.u_core.g_ceil_gtk*", "u_lane*.u_core.floor_gtk_wide*", "u_lane*.u_core.ceil_gtk_wide*"]
reason = "synthesis names each bit of these two-dimensional lane registers by both indices and merges the Rice threshold flags into their users, while the RTL reader flattens the arrays; the equivalence job of the landing checks proves the placed netlist equal to the RTL"
