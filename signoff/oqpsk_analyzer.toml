include = "signoff/oqpsk_analyzer.limits.toml"
design = "design.json"

[files]
synth = "build/synth/oqpsk_analyzer.v"
def = "build/finish/oqpsk_analyzer.def"
gds = "build/finish/oqpsk_analyzer.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORT BUDGETS
# Scan ports and, in shift, every pin are given 40% of the period on each side.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# MACROS
# The layout and the sign-off read run-time copies of the SRAM views: LEFs with an antenna gate area
# on every input pin, and Liberty with the address and mask pins held to 0.75 ns in place of the
# kit's 0.04 ns, which no cell meets and where their setup and hold tables stop. The timer takes no
# slew limit on a pin from the SDC, so the Liberty copy carries it.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
lib = "build/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lib"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL only reserves the scan ports, with the outputs tied low, and the flops are swapped and stitched in the layout"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.write_gray", "u_lane*.read_gray", "u_lane*.peak_gray"]
reason = "Gray-coded buffer pointers and occupancy record, which change one bit per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.flush", "u_lane*.acknowledge", "u_lane*.stopped", "u_lane*.clear_toggle", "u_ring.req", "u_regs.ack", "u_regs.core_ready"]
reason = "handshake levels and toggles, each held until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "lane*_rst_n", "ring_rst_n"]
reason = "reset pins taken as levels by the neighbouring domains, which clear their side of a shared structure synchronously"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_ring.core_reset_event"]
gated_by = ["u_ring.u_event_sync.stage*", "u_ring.u_ready_sync.stage*"]
modes = ["func"]
reason = "the core reset pin sets a ring-domain flag at once, so that a reset shorter than a ring cycle is still seen, and the flag is cleared behind its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane*_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each pin asserts its own domain's reset at once and is released through a two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in test mode the core reset pin clears every domain directly, past the synchronizers, so that shift depends only on pins that the tester drives"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.buffer*", "u_ring.req_write", "u_ring.req_addr", "u_ring.req_wdata", "u_regs.ack_rdata", "u_regs.ack_status"]
reason = "buffer words read behind the synchronized write pointer, and request and answer fields, which have no reset, held while the synchronized handshake level takes them"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held by case analysis in each mode, and changed by the tester only between modes"

# SUPPLY FEEDS
# In the chip, current enters the met5 straps only at their west and east ends. The points follow
# the outline of the placed layout, which is fixed at RTL freeze.
[power]
sources.VPWR = [
  ["met5", 1.0, 145.880], ["met5", 5289.4, 145.880],
  ["met5", 1.0, 325.880], ["met5", 5289.4, 325.880],
  ["met5", 1.0, 505.880], ["met5", 5289.4, 505.880],
  ["met5", 1.0, 685.880], ["met5", 5289.4, 685.880],
  ["met5", 1.0, 865.880], ["met5", 5289.4, 865.880],
  ["met5", 1.0, 1045.880], ["met5", 5289.4, 1045.880],
]
sources.VGND = [
  ["met5", 1.0, 55.880], ["met5", 5289.4, 55.880],
  ["met5", 1.0, 235.880], ["met5", 5289.4, 235.880],
  ["met5", 1.0, 415.880], ["met5", 5289.4, 415.880],
  ["met5", 1.0, 595.880], ["met5", 5289.4, 595.880],
  ["met5", 1.0, 775.880], ["met5", 5289.4, 775.880],
  ["met5", 1.0, 955.880], ["met5", 5289.4, 955.880],
]

# FAULTS
[[fault]]
name = "turned_sram"
build = "tclsh tests/faults/turned_sram.tcl build/place/oqpsk_analyzer.def build/place/oqpsk_analyzer.def"
command = "make check-floorplan"
says = "FAIL macro orientation"
needs = ["build/place/oqpsk_analyzer.def"]

# HAND-OFF VIEWS
# The text views in views/, as make views builds them from the finished database.
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/views/*.sdc"

[[rebuilt]]
committed = "views/*.pins"
built = "build/views/*.pins"
