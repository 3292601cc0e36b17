# ---------------------------------------------------------------------------
# umpqua_rlp.toml  Sign-off configuration of the range-line processor
# ---------------------------------------------------------------------------

include = "signoff/umpqua_rlp.limits.toml"
design  = "design.json"

# Layout folder: build/flow, the flow's routed layout (the release), or
# another with -D layout=FOLDER
[vars]
layout = "build/flow"

[files]
synth = "$layout/synth/umpqua_rlp.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "hf"
sdc  = ["constraints/hf.sdc"]

[[mode]]
name = "lf"
sdc  = ["constraints/lf.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The layout uses run-time copies of the SRAM LEFs with antenna gate
# areas on the inputs, which the kit's LEFs lack.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "$layout/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "$layout/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name   = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "the SRAM views set 0.04 ns on these pins, the edge of their characterization, which no kit cell meets at the slow corner, so the pins are held to the SDC's max transition"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched in the layout"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["hf", "lf"]
reason = "core reset pin, asserted asynchronously and released through the core and live select reset synchronizers"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_cdc.u_bus_reset_sync.first", "u_cdc.u_bus_reset_sync.second",
          "u_clock_root.u_select_reset.first", "u_clock_root.u_select_reset.second"]
modes  = ["hf", "lf"]
reason = "bus reset into the core through its reset synchronizer in cdc, and with rst_n into the live select's power-on synchronizer"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
modes  = ["hf", "lf"]
reason = "the fabric releases hresetn in step with hclk, so the bus side uses it directly and its recovery and removal are timed against hclk like the bus (interface specification, section 2.4)"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_clock_root.live_lf"]
gated_by = ["u_clock_root.u_hf_sync.u_second", "u_clock_root.u_lf_sync.u_second"]
reason   = "live clock select, changed only while the pipeline is idle, into both mux enable chains and the core mode synchronizer"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_clock_root.u_hf_sync.u_second", "u_clock_root.u_lf_sync.u_second"]
gated_by = ["u_clock_root.live_lf"]
reason   = "glitch-free mux enables, cross-coupled into the other source's chain and into hclk for STATUS.SWITCHING"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.request", "u_cdc.down_ack"]
reason = "handshake request and core-down acknowledge from hclk into the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.acknowledge", "u_cdc.core_down"]
reason = "handshake acknowledge and core reset state from the core into hclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_regs.fifo_overflow", "u_core_regs.input_overrun", "u_core_regs.sequence_error"]
reason = "sticky status levels copied into STATUS on hclk"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.bus_write_q", "u_cdc.bus_addr_q", "u_cdc.bus_wdata_q"]
reason = "access held on hclk while the request is high, taken by the core once the request is synchronized"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.result_rdata", "u_cdc.result_error"]
reason = "result held in the core while the acknowledge is high, read on hclk once the acknowledge is synchronized"

# ---------------------------------------------------------------------------
# Retimed registers
# ---------------------------------------------------------------------------

[[retimed]]
registers = ["u_beamformer.u_focus_engine.*"]
reason    = "synthesis restructures the focusing engine's stage valid, enable and beam accumulate registers so that the register-by-register comparison pairs 141 of them wrongly and leaves stage_valid[10] without a partner; the equivalence checker proves the placed netlist equal to the RTL (make equivalence), and the rest rests on the random runs"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]",
          "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "bits outside the 12-bit I and Q fields are ignored (interface specification, section 2.1)"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "only word transfers exist, so the byte offset is ignored (interface specification, section 2.4)"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "IDLE and BUSY get the same OKAY response, so only htrans[1] is decoded (interface specification, section 2.4)"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the hclk domain into the core, each open while hclk is low so that it holds its bit across the next rising edge"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Both sustained runs match *workload*, so the HF survey is named.
[power]
workload = "test=hf_workload,seed=1"
