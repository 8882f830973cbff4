# ==============================================================================
# monoceros_rast.common.toml    Shared sign-off settings of the rasterizer block
# ==============================================================================

# Another flow folder, or a netlist check on an earlier stage:
# -D flow=build/flow2 -D stage=cts
[vars]
flow  = "build/flow"
stage = "final"

[files]
synth = "$flow/synth.v"
odb   = "$flow/$stage.odb"
gds   = "$flow/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for its mux-D twin and stitches eight chains after placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = [
    "span_data[39]", "span_data[40]", "span_data[41]", "span_data[42]", "span_data[43]", "span_data[44]",
    "span_data[45]", "span_data[46]", "span_data[47]", "span_data[48]", "span_data[49]", "span_data[50]",
    "span_data[51]", "span_data[52]", "span_data[53]", "span_data[54]", "span_data[55]", "span_data[56]",
    "span_data[57]", "span_data[58]", "span_data[59]", "span_data[60]", "span_data[61]", "span_data[62]",
    "span_data[103]", "span_data[104]", "span_data[105]", "span_data[106]", "span_data[107]", "span_data[108]",
    "span_data[109]", "span_data[110]", "span_data[111]", "span_data[112]", "span_data[113]", "span_data[114]",
    "span_data[115]", "span_data[116]", "span_data[117]", "span_data[118]", "span_data[119]", "span_data[120]",
    "span_data[121]", "span_data[122]", "span_data[123]", "span_data[124]", "span_data[125]", "span_data[126]",
]
reason = "bits 62:39 of each span field are zero by the span format"

[[allow]]
what   = "unread_input"
names  = [
    "apb_paddr[0]", "apb_paddr[1]", "apb_penable",
    "apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]",
    "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
    "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
    "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
    "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
    "apb_pwdata[31]",
]
reason = "registers are word-addressed and one bit wide where written; a transfer starts in its setup phase and waits with apb_pready low, so apb_penable adds nothing"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
to     = ["u_apb.u_core_state_sync.meta"]
reason = "core reset level into pclk for STATUS and access errors"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.held", "u_core_reset_sync.meta"]
reason = "core reset, asserted asynchronously and released by the clk synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.held", "u_apb_reset_sync.meta"]
reason = "APB reset, asserted asynchronously and released by the pclk synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_apb.u_regs.acknowledge"]
reason = "request and acknowledge of the register handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_data", "u_apb.request_index", "u_apb.request_write"]
reason = "request payload, held while the handshake is idle and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_regs.read_data"]
to     = ["u_apb.apb_prdata"]
reason = "read data, held until the synchronized acknowledge takes it"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_regs.refused"]
to     = ["u_apb.apb_pslverr"]
reason = "verdict of a memory test start, held with the read data until the synchronized acknowledge takes it"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's extra rules run in tiles for about an hour on this die. A release
# of a design over 10,000 cells leaves them out, and so does this run.
[decks]
extra_rules = false
