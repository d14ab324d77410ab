# ----------------------------------------------------------------------
# blackcap_re.toml   Sign-off configuration of blackcap_re
# ----------------------------------------------------------------------

include = "signoff/blackcap_re.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/blackcap_re.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------
# Scan ports in the func mode
# ----------------------------------------------------------------------

# The specification budgets the scan ports only in the shift mode. In the
# func mode scan_en is held at 0, and the constraints give scan_in and
# scan_out the budget of the streams of their clock (0.32 ns, and 1.1 ns
# for the clk_fab chain), which this entry states.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# ----------------------------------------------------------------------
# Test logic added in layout
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_bridge.fab_req", "u_ahb_bridge.core_ack", "u_ahb_bridge.core_down"]
reason = "the bridge's four-phase request and acknowledge, and the core-reset flag, each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.hold_write", "u_ahb_bridge.hold_addr", "u_ahb_bridge.hold_wdata"]
to     = ["u_ahb_bridge.req_write", "u_ahb_bridge.req_addr", "u_ahb_bridge.req_wdata"]
reason = "the fabric side holds direction, address and write data while its request is high; the core side loads them only once its synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.answer_rdata", "u_ahb_bridge.answer_error"]
to     = ["u_ahb_bridge.fab_rdata", "u_ahb_bridge.fab_error"]
reason = "the core side holds read data and error while its acknowledge is high; the fabric side loads them only once its synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fab_n"]
modes  = ["func"]
reason = "asynchronous reset pins, released through a two-flop synchronizer in each domain"

# ----------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------

[[coverage.exclude]]
module = "ahb_bridge"
text   = ["default: begin"]
reason = "fab_state and core_state are reset and are only ever given their three named codes, so the fourth code of each never occurs"

[[coverage.exclude]]
module = "lane"
text   = ["default: state_q <= ST_IDLE;"]
reason = "state_q is reset and is only ever given its five named codes"

[[coverage.exclude]]
module = "snap_mgr"
text   = ["default: phase <= PHASE_IDLE;"]
reason = "phase is reset and is only ever given its seven named codes, so the eighth code never occurs"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the slave takes NONSEQ and SEQ alike and answers IDLE and BUSY alike, so htrans[1] alone decides; burst type, protection and lock have no effect (Blackcap-RE Interface Specification, section 1)"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[7]", "ahb_hwdata[15]", "ahb_hwdata[23]", "ahb_hwdata[31]"]
reason = "each byte of an INIT write carries one 7-bit initial state, so the top bit of each byte is not stored"

[[allow]]
what   = "unread_input"
names  = ["desc_data[42]", "desc_data[43]", "desc_data[44]", "desc_data[45]", "desc_data[46]",
          "desc_data[47]", "desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]",
          "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]",
          "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]",
          "desc_data[62]", "desc_data[63]"]
reason = "bits 63 to 42 of the descriptor are reserved and ignored"

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# make views builds them from the routed database, and make views-commit
# copies the text views into views/.
[[rebuilt]]
committed = "views/blackcap_re.lef"
built     = "build/views/blackcap_re.lef"

[[rebuilt]]
committed = "views/blackcap_re_ss.lib"
built     = "build/views/blackcap_re_ss.lib"

[[rebuilt]]
committed = "views/blackcap_re_tt.lib"
built     = "build/views/blackcap_re_tt.lib"

[[rebuilt]]
committed = "views/blackcap_re_ff.lib"
built     = "build/views/blackcap_re_ff.lib"

[[rebuilt]]
committed = "views/blackcap_re_func.sdc"
built     = "build/views/blackcap_re_func.sdc"

[[rebuilt]]
committed = "views/blackcap_re_shift.sdc"
built     = "build/views/blackcap_re_shift.sdc"

[[rebuilt]]
committed = "views/blackcap_re_scan.txt"
built     = "build/views/blackcap_re_scan.txt"

[[rebuilt]]
committed = "views/blackcap_re_columns.txt"
built     = "build/views/blackcap_re_columns.txt"

# The pin table of the integration notes, drawn from the built abstract by
# make pins
[[rebuilt]]
committed = "doc/pins.rst"
built     = "build/views/pins.rst"
