include = "signoff/dpe_top.limits.toml"
design = "designs/dpe_top.json"
patience = 3

# The routed slice's views; CI, which stops at placement, gives the placed slice's with -D
[vars]
slice_views = "build/dpe_slice/views"

[files]
synth = "build/dpe_top/synth.v"
odb = "build/dpe_top/final.odb"
gds = "build/dpe_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dpe_top.func.sdc"]
vars = { SCAN_EN_CASE = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/dpe_top.shift.sdc"]

# Scan pins in functional mode
# The tester holds them static, so they get a fifth of the clk period and leave the rest to the paths they reach.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.235]
output_ns = [0.0, 0.235]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Clock and reset pins in functional mode, which have no budget of their own
[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Decode slices, hardened
[[macro]]
name = "dpe_slice"
lef = "$slice_views/dpe_slice.lef"
gds = "build/dpe_slice/final.gds"
lib = { slow = "$slice_views/dpe_slice_slow.lib", typical = "$slice_views/dpe_slice_typical.lib", fast = "$slice_views/dpe_slice_fast.lib" }

# Window banks inside the slices
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Pending-miss table and free list
[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken by a two-flop dpe_sync in its own domain and used synchronously from there"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement by our own odb script"

# Registers that synthesis replaced by constants
# Each has no reset and only ever loads a constant: the collector's line number of slice s holds s in bits 4:3,
# and the fetch asks for one beat at a time. Synthesis puts the constant in place of the register, so the RTL's
# register, free in the comparison's start state, has no partner.
[[retimed]]
registers = ["u_collect.line_number[9]", "u_collect.line_number[16]", "u_collect.line_number[21]", "u_collect.line_number[22]",
             "done_line[9]", "done_line[16]", "done_line[21]", "done_line[22]", "cpg_req_count[0]"]
reason = "registers without reset that only ever load a constant (slice number bits of the line number, the one-beat request count), which synthesis replaced by that constant"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["hreq_addr[0]", "hreq_addr[1]", "hreq_addr[2]", "hreq_addr[3]", "hreq_addr[4]", "hreq_addr[5]"]
reason = "a host read is for a whole 64-byte line, so the byte offset within the line is ignored"

[[allow]]
what = "unread_input"
names = ["cpg_rd_slot[0]", "cpg_rd_slot[1]"]
reason = "a beat goes into the buffer that cpg_rd_sub names, and the engine does not check the slot tag (interface, section Compressed-page requests and read data)"

# Constant outputs
[[allow]]
what = "constant_output"
names = ["cpg_req_count[0]", "cpg_req_count[1]", "cpg_req_count[2]", "cpg_req_count[3]"]
reason = "every request asks for one beat, so the count is always 1 (interface, section Compressed-page requests and read data)"

# Supply
# Bumps on M9 at a pitch of 43.2 um on each rail (two M9 strap pitches). The VSS grid sits 19.6 um east and 21.6 um
# north of the VDD grid, so that every bump lands on a strap of its own net. Each bump is a 16 um pad, fed at three
# points along its strap.
[power]
mode = "func"
sources.VDD = [
  ["M9", 6.54, 19.0], ["M9", 6.54, 25.0], ["M9", 6.54, 31.0], ["M9", 6.54, 62.2], ["M9", 6.54, 68.2], ["M9", 6.54, 74.2],
  ["M9", 6.54, 105.4], ["M9", 6.54, 111.4], ["M9", 6.54, 117.4], ["M9", 6.54, 148.6], ["M9", 6.54, 154.6], ["M9", 6.54, 160.6],
  ["M9", 6.54, 191.8], ["M9", 6.54, 197.8], ["M9", 6.54, 203.8], ["M9", 49.74, 19.0], ["M9", 49.74, 25.0], ["M9", 49.74, 31.0],
  ["M9", 49.74, 62.2], ["M9", 49.74, 68.2], ["M9", 49.74, 74.2], ["M9", 49.74, 105.4], ["M9", 49.74, 111.4], ["M9", 49.74, 117.4],
  ["M9", 49.74, 148.6], ["M9", 49.74, 154.6], ["M9", 49.74, 160.6], ["M9", 49.74, 191.8], ["M9", 49.74, 197.8], ["M9", 49.74, 203.8],
  ["M9", 92.94, 19.0], ["M9", 92.94, 25.0], ["M9", 92.94, 31.0], ["M9", 92.94, 62.2], ["M9", 92.94, 68.2], ["M9", 92.94, 74.2],
  ["M9", 92.94, 105.4], ["M9", 92.94, 111.4], ["M9", 92.94, 117.4], ["M9", 92.94, 148.6], ["M9", 92.94, 154.6], ["M9", 92.94, 160.6],
  ["M9", 92.94, 191.8], ["M9", 92.94, 197.8], ["M9", 92.94, 203.8], ["M9", 136.14, 19.0], ["M9", 136.14, 25.0], ["M9", 136.14, 31.0],
  ["M9", 136.14, 62.2], ["M9", 136.14, 68.2], ["M9", 136.14, 74.2], ["M9", 136.14, 105.4], ["M9", 136.14, 111.4], ["M9", 136.14, 117.4],
  ["M9", 136.14, 148.6], ["M9", 136.14, 154.6], ["M9", 136.14, 160.6], ["M9", 136.14, 191.8], ["M9", 136.14, 197.8], ["M9", 136.14, 203.8],
  ["M9", 179.34, 19.0], ["M9", 179.34, 25.0], ["M9", 179.34, 31.0], ["M9", 179.34, 62.2], ["M9", 179.34, 68.2], ["M9", 179.34, 74.2],
  ["M9", 179.34, 105.4], ["M9", 179.34, 111.4], ["M9", 179.34, 117.4], ["M9", 179.34, 148.6], ["M9", 179.34, 154.6], ["M9", 179.34, 160.6],
  ["M9", 179.34, 191.8], ["M9", 179.34, 197.8], ["M9", 179.34, 203.8], ["M9", 222.54, 19.0], ["M9", 222.54, 25.0], ["M9", 222.54, 31.0],
  ["M9", 222.54, 62.2], ["M9", 222.54, 68.2], ["M9", 222.54, 74.2], ["M9", 222.54, 105.4], ["M9", 222.54, 111.4], ["M9", 222.54, 117.4],
  ["M9", 222.54, 148.6], ["M9", 222.54, 154.6], ["M9", 222.54, 160.6], ["M9", 222.54, 191.8], ["M9", 222.54, 197.8], ["M9", 222.54, 203.8],
  ["M9", 265.74, 19.0], ["M9", 265.74, 25.0], ["M9", 265.74, 31.0], ["M9", 265.74, 62.2], ["M9", 265.74, 68.2], ["M9", 265.74, 74.2],
  ["M9", 265.74, 105.4], ["M9", 265.74, 111.4], ["M9", 265.74, 117.4], ["M9", 265.74, 148.6], ["M9", 265.74, 154.6], ["M9", 265.74, 160.6],
  ["M9", 265.74, 191.8], ["M9", 265.74, 197.8], ["M9", 265.74, 203.8], ["M9", 308.94, 19.0], ["M9", 308.94, 25.0], ["M9", 308.94, 31.0],
  ["M9", 308.94, 62.2], ["M9", 308.94, 68.2], ["M9", 308.94, 74.2], ["M9", 308.94, 105.4], ["M9", 308.94, 111.4], ["M9", 308.94, 117.4],
  ["M9", 308.94, 148.6], ["M9", 308.94, 154.6], ["M9", 308.94, 160.6], ["M9", 308.94, 191.8], ["M9", 308.94, 197.8], ["M9", 308.94, 203.8],
]
sources.VSS = [
  ["M9", 26.14, 40.6], ["M9", 26.14, 46.6], ["M9", 26.14, 52.6], ["M9", 26.14, 83.8], ["M9", 26.14, 89.8], ["M9", 26.14, 95.8],
  ["M9", 26.14, 127.0], ["M9", 26.14, 133.0], ["M9", 26.14, 139.0], ["M9", 26.14, 170.2], ["M9", 26.14, 176.2], ["M9", 26.14, 182.2],
  ["M9", 69.34, 40.6], ["M9", 69.34, 46.6], ["M9", 69.34, 52.6], ["M9", 69.34, 83.8], ["M9", 69.34, 89.8], ["M9", 69.34, 95.8],
  ["M9", 69.34, 127.0], ["M9", 69.34, 133.0], ["M9", 69.34, 139.0], ["M9", 69.34, 170.2], ["M9", 69.34, 176.2], ["M9", 69.34, 182.2],
  ["M9", 112.54, 40.6], ["M9", 112.54, 46.6], ["M9", 112.54, 52.6], ["M9", 112.54, 83.8], ["M9", 112.54, 89.8], ["M9", 112.54, 95.8],
  ["M9", 112.54, 127.0], ["M9", 112.54, 133.0], ["M9", 112.54, 139.0], ["M9", 112.54, 170.2], ["M9", 112.54, 176.2], ["M9", 112.54, 182.2],
  ["M9", 155.74, 40.6], ["M9", 155.74, 46.6], ["M9", 155.74, 52.6], ["M9", 155.74, 83.8], ["M9", 155.74, 89.8], ["M9", 155.74, 95.8],
  ["M9", 155.74, 127.0], ["M9", 155.74, 133.0], ["M9", 155.74, 139.0], ["M9", 155.74, 170.2], ["M9", 155.74, 176.2], ["M9", 155.74, 182.2],
  ["M9", 198.94, 40.6], ["M9", 198.94, 46.6], ["M9", 198.94, 52.6], ["M9", 198.94, 83.8], ["M9", 198.94, 89.8], ["M9", 198.94, 95.8],
  ["M9", 198.94, 127.0], ["M9", 198.94, 133.0], ["M9", 198.94, 139.0], ["M9", 198.94, 170.2], ["M9", 198.94, 176.2], ["M9", 198.94, 182.2],
  ["M9", 242.14, 40.6], ["M9", 242.14, 46.6], ["M9", 242.14, 52.6], ["M9", 242.14, 83.8], ["M9", 242.14, 89.8], ["M9", 242.14, 95.8],
  ["M9", 242.14, 127.0], ["M9", 242.14, 133.0], ["M9", 242.14, 139.0], ["M9", 242.14, 170.2], ["M9", 242.14, 176.2], ["M9", 242.14, 182.2],
  ["M9", 285.34, 40.6], ["M9", 285.34, 46.6], ["M9", 285.34, 52.6], ["M9", 285.34, 83.8], ["M9", 285.34, 89.8], ["M9", 285.34, 95.8],
  ["M9", 285.34, 127.0], ["M9", 285.34, 133.0], ["M9", 285.34, 139.0], ["M9", 285.34, 170.2], ["M9", 285.34, 176.2], ["M9", 285.34, 182.2],
]

# Own checks
[[fault]]
name = "top_pin_moved"
build = "openroad -no_init -exit tests/faults/move_top_pin.tcl"
needs = ["build/dpe_top/gpl.odb"]
command = "make check-floorplan-top"
says = "FAIL pin side"

# The reference model's own check must catch a changed byte in an expected page
[[fault]]
name = "case_byte_changed"
build = "sed -i '2s/^2e/3e/' tests/cases/text.page.hex"
command = "python3 tests/check_model.py"
says = "FAIL case text"
