# Tamarisk-HOP B0: late changes 1 and 2 on the routed A0 database, at the A0 limits
include = ["signoff/tamarisk_hop.limits.toml", "signoff/power_sources.toml"]
design = "build/b0/design.json"
patience = 4

# Written by eco/apply.sh (RTL and bench) and by the ECO scripts (database, GDS, netlist)
[files]
synth = "build/b0_db/synth.v"
odb = "build/b0_db/final.odb"
gds = "build/b0_db/final.gds"

# The routed A0 database is the start. Ports, pins, outline and the clock tree stay, and the power grid's own
# layers (V7 to M9 carry no signal) keep every shape.
[frozen]
start = "build/tamarisk_hop/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["event_cw_escalated_win_reg", "event_ccw_escalated_win_reg", "u_csr.esc_wins_count*_reg",
          "u_csr.esc_wins_seen_reg"]
reason = "late change 2 adds eleven flops on existing clock leaves: the two escalated-win event registers beside the decision logic, and the ESC_WINS count and flag in the register file"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; in functional operation scan_en and test_mode are 0"

# Clock-domain crossings, as the specification's crossing table gives them
[[crossing]]
scheme = "synchroniser"
from = ["rr_request_reg", "csr_ack_reg", "clk_running_reg", "rr_running_reg"]
reason = "register-ring request and acknowledge, and each domain's running flag, through hop_sync"

[[crossing]]
scheme = "qualified"
from = ["rr_write_reg", "rr_address[*]_reg", "rr_write_data[*]_reg"]
reason = "held by the node while its request is high, and taken after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["csr_read_data[*]_reg", "csr_status[*]_reg"]
reason = "held by the register file while its acknowledge is high, and taken after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rr_rst_n"]
modes = ["func"]
reason = "asynchronous resets into hop_reset_sync, and rr_rst_n into the main domain for the epoch rule; test_mode bypasses them"

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from rr_clk to clk"

[[allow]]
what = "constant_output"
names = ["sl_req_data[81]", "sl_req_data[82]", "sl_req_data[83]", "sl_req_data[84]", "sl_req_data[85]",
         "sl_req_data[86]", "sl_req_data[87]", "sl_req_data[88]", "sl_req_data[89]", "sl_req_data[90]",
         "sl_req_data[91]", "sl_req_data[92]", "sl_req_data[93]", "sl_req_data[94]", "sl_req_data[95]"]
reason = "reserved bits of the slice request, 0 by the interface"

# Hand-off views of B0, written by make views VIEWS_DB=build/b0_db VIEWS_OUT=build/views/b0
[[rebuilt]]
committed = "views/b0/tamarisk_hop.lef"
built = "build/views/b0/tamarisk_hop.lef"

[[rebuilt]]
committed = "views/b0/tamarisk_hop_*.lib"
built = "build/views/b0/tamarisk_hop_*.lib"
