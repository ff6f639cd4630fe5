# ----------------------------------------------------------------------------
# sukkur_pre.toml : Sukkur-PRE sign-off configuration
# ----------------------------------------------------------------------------
include = ["signoff/sukkur_pre.limits.toml", "signoff/sukkur_pre.power.toml"]
design  = "design.json"

# Every tool's time-out is tripled. The constraint audit at SS in mode func
# (sdc, constrained, exceptions and clocks read it) ran past its 60 minutes
# on run 14's layout beside a detailed route on the same machine, and took
# 72 minutes when run again with the four checks alone (beside CI and
# another sign-off run), over the 60 minutes that a patience of 2 gives it;
# on run 13's the clocks check that waits for it ended 65 minutes into the
# run.
patience = 3

# A trial layout in another build folder is judged with -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/6_final.odb"
gds   = "$flow/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sukkur_pre_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sukkur_pre_shift.sdc"]

[timing]
max_delay_ns = 0.9          # crossing and reset bound, below the 937.5 ps period

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Flat synthesis names a pointer or flag register after any of the nets that
# it drives, and merges the equal alive-flag synchronisers of the two FIFOs,
# so the entries name sources and first stages by pattern.
[[crossing]]
scheme = "reset"
from   = ["rst_cu_n", "rst_fe_n"]
reason = "reset pins, asynchronous by the specification, each synchronised in both clock domains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_packet.u_*_fifo.*"]
to     = ["u_packet.u_*_fifo.u_*_ptr_sync.stage1*"]
reason = "Gray-coded FIFO pointers, of which one bit changes at each push or pop"

[[crossing]]
scheme = "synchroniser"
from   = ["u_packet.u_*_fifo.*"]
to     = ["u_packet.u_*_fifo.u_*_alive_sync.stage1*"]
reason = "alive flag of each FIFO half, a level that holds for the whole reset window"

[[crossing]]
scheme = "qualified"
from   = ["u_packet.u_*_fifo.mem*"]
reason = "FIFO words, written before the write pointer that releases them and read only once that pointer has passed its synchroniser"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The platform ships no model for two of the four, so all four use the
# project's own.
[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by placement, after synthesis"

# ----------------------------------------------------------------------------
# Constant outputs and unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["mem_req_addr[0]", "mem_req_addr[1]", "mem_req_addr[2]", "mem_req_addr[3]", "mem_req_addr[4]", "mem_req_addr[5]"]
reason = "L1 requests are whole 64-byte lines, so the byte address bits below the line are zero (Sukkur-PRE Interface Specification, section 3.4)"

[[allow]]
what   = "constant_output"
names  = ["pkt_evt_data[3]", "pkt_evt_data[4]", "pkt_evt_data[5]", "pkt_evt_data[6]", "pkt_evt_data[7]",
          "pkt_evt_data[11]", "pkt_evt_data[12]", "pkt_evt_data[13]", "pkt_evt_data[14]", "pkt_evt_data[15]",
          "pkt_evt_data[18]", "pkt_evt_data[19]", "pkt_evt_data[31]"]
reason = "upper bits of the event's info, error, state and code fields, whose defined values all fit below them (Sukkur-PRE Interface Specification, section 4.2)"

[[allow]]
what   = "unread_input"
names  = ["pkt_in_data[8]", "pkt_in_data[9]", "pkt_in_data[10]", "pkt_in_data[11]",
          "pkt_in_data[56]", "pkt_in_data[57]", "pkt_in_data[58]", "pkt_in_data[59]"]
reason = "packet bits 59:56 are ignored, and arg bits 11:8 are read by no opcode, since SET_BASE takes arg[41:12] and CONFIG takes arg[47:40] and arg[7:0] (Sukkur-PRE Interface Specification, sections 4.1 and 4.3)"
