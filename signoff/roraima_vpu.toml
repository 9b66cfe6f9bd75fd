# ---------------------------------------------------------------------------
# roraima_vpu.toml    Sign-off configuration of the flat block
# ---------------------------------------------------------------------------

include = "signoff/roraima_vpu.limits.toml"
design  = "design.json"

[files]
synth = "build/roraima_vpu/1_synth.v"
odb   = "build/roraima_vpu/final.odb"
gds   = "build/roraima_vpu/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/roraima_vpu.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/roraima_vpu.shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The kit's fakeram models OR each write into the old word, and the 128x64
# one is an empty stub, so the project's own models are named.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# ---------------------------------------------------------------------------
# Allowed structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["scal_data[31]"]
reason = "record types 1 to 4 use bits 30:28 only, so bit 31 of every scalar record is 0"

[[allow]]
what   = "unread_input"
names  = ["desc_data[17]", "desc_data[18]", "desc_data[19]"]
reason = "descriptor bits 19:17 lie between LENGTH and SLOT and belong to no field"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the slave takes NONSEQ and SEQ alike and answers IDLE and BUSY alike, so only HTRANS[1] is read"

# ---------------------------------------------------------------------------
# Registers that synthesis removes
# ---------------------------------------------------------------------------

# Both registers load the constant 1 (the END type has bit 29 set, and the
# first element of every beat is valid), so synthesis ties their readers
[[retimed]]
registers = ["u_softmax_state.end_record[29]", "u_sequencer.admitted_mask[2][0]"]
reason    = "each loads only the constant 1, and synthesis replaces it by a tie cell"

# stage_softmax_mask[k] and stage_rope_mask[k] load the same take_mask and
# shift together, so synthesis keeps the rope copy alone for stages 1 to 6
[[retimed]]
registers = ["u_sequencer.stage_softmax_mask*"]
reason    = "equal to stage_rope_mask stage by stage, and merged into it by synthesis"

# ---------------------------------------------------------------------------
# Registers clocked apart
# ---------------------------------------------------------------------------

# The clock-tree stage clocks these data-in registers through two extra
# buffers (useful skew), so they sit about 35 ps after the mean register
# arrival at SS (run C5 and the tree database of run C7, own port-skew check)
[[timing.offset]]
name   = ["u_in_stage.open_beats*", "u_in_stage.in_ready*"]
reason = "in_valid arrives 550 ps after the mean clock and passes twelve gates to the beat counter and in_ready, so these registers are clocked late on purpose; their own outputs keep over 90 ps of setup slack"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after global placement, and scan_out is tied low in the RTL"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asynchronous core reset, taken through the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host.u_bridge.request_reg", "u_host.u_bridge.acknowledge_reg",
          "u_host.u_bridge.fabric_status_reg", "u_host.u_bridge.core_status_reg"]
reason = "four-phase request and acknowledge of the bridge and the reset status of each half"

[[crossing]]
scheme = "qualified"
from   = ["u_host.u_slave.host_address[*]_reg", "u_host.u_slave.host_write_reg", "u_host.u_bridge.write_data[*]_reg"]
to     = ["u_host.u_bridge.access_address[*]_reg", "u_host.u_bridge.access_write_reg",
          "u_host.u_bridge.access_write_data[*]_reg"]
reason = "address, direction and write data held by the fabric half until the core has taken the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_host.u_csr.access_read_data[*]_reg", "u_host.u_bridge.response_error_reg"]
to     = ["u_host.u_bridge.host_read_data[*]_reg", "u_host.u_bridge.host_error_reg"]
reason = "read data and response held by the core half until the fabric has taken the synchronized acknowledge"
