include = ["signoff/hmm_final.limits.toml", "signoff/hmm_power.toml"]
design = "design_final.json"
patience = 3

[vars]
layout = "build/final/flow"

[files]
synth = "build/final/synth/hmm_top.v"
def = "$layout/results/ihp-sg13g2/hmm/eco/6_final.def"
gds = "$layout/results/ihp-sg13g2/hmm/eco/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hmm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hmm_shift.sdc"]

# PORTS WITHOUT A BUDGET IN THE LOCKED LIMITS
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "pclk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "presetn"
driver = "sg13g2_buf_4"

# Functional ports keep their budgets in shift, because the scan flops' data arcs stay timed there
[[timing.port]]
name = "top_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bottom_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan ports in the functional mode carry nothing and get half the clk period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

# MEMORIES
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after the floorplan; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, where the tester holds both resets high and changes them only with both clocks stopped"

# POWER
[power]
workload = "test=workload"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_ack", "u_apb.cfg_loaded", "u_apb.cfg_pull", "u_apb.cfg_req", "u_apb.snap_ack", "u_apb.snap_req"]
reason = "four-phase request and acknowledge levels of the configuration and snapshot handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_hold"]
to = ["u_apb.links_enable"]
reason = "the configuration holding register is stable while the synchronized request loads it into clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_hold"]
to = ["u_apb.thresholds"]
reason = "the thresholds travel in the configuration holding register, which is stable while the synchronized request loads them into clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.snapshot"]
to = ["u_apb.apb_prdata"]
reason = "the status snapshot is stable while the synchronized acknowledge loads it into pclk"

# FROZEN FLOORPLAN
# The final revision keeps the base revision's outline, pins and pin order. Its memory places and supply straps
# are held to the base by the project's own check, because its cells and routing are new.
[frozen]
start = "build/flow/results/ihp-sg13g2/hmm/eco/6_final.def"
keep = ["pins", "pin_order", "outline"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "bits 31:4 are unread because only bits 3:0 are written, by CTRL bit 0 and the sixteen 4-bit thresholds"

# DECKS
# The kit's extra rules run on one core and take over an hour on a die of this size; a release leaves them out too.
[decks]
extra_rules = false
