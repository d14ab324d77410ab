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
text   = ["phase <= serial_load ? PHASE_STORE_DRAIN : PHASE_FINISH;",
          "PHASE_STORE_DRAIN: begin",
          "if (!read_store && !bus_store && !write_store) begin",
          "if (job_store && job_store_slot == job_index) begin"]
reason = "a lane asks for a store together with an init or committed load only, and sends an end-set load as a job of its own, so no job both stores to and loads from the end-set SRAM"
