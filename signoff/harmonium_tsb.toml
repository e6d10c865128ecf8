# ----------------------------------------------------------------------------
# harmonium_tsb.toml    Sign-off configuration of the bridge
# ----------------------------------------------------------------------------

include = "signoff/harmonium_tsb.limits.toml"
design  = "design.json"

# At 115,000 cells the exception audits of one corner outlast the tools'
# default time-outs (run 005 stopped there), so every time-out is tripled.
patience = 3

# The layout folder may be named on the command line (-D layout=DIR) to judge
# a copy of an earlier layout while the flow writes a new one.
[vars]
layout = "build/pnr"

[files]
synth = "build/syn/harmonium_tsb.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros, with the project's behavioural models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted and stitched in the layout flow"

# The plan's test-mode port selects scan_shift with scan_en at the chip's
# test controller. Inside the block it has nothing left to select: the reset
# synchronizers join their chains through scan muxes on scan_en, without a
# bypass, and the clock gates take their test enable from scan_en (interface
# specification, section 2.6).
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "test-mode port of the plan, kept for the chip's test controller; since the reset bypass was removed (run 006) no logic inside the block reads it"

# ----------------------------------------------------------------------------
# Port drivers and loads, and the scan shift budget
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme   = "synchroniser"
from     = ["u_reg_port.xfer_req", "u_reg_port.xfer_ack", "u_tod_port.xfer_req",
            "u_tod_port.xfer_ack", "u_tod_port.pps_sample", "u_tod_port.tod_alive"]
reason   = "four-phase handshake requests and acknowledges, the sampled pulse per second and the time-of-day alive flag, each into a two-flop synchronizer"

[[crossing]]
scheme   = "qualified"
from     = ["u_reg_port.held_addr", "u_reg_port.held_wdata", "u_reg_port.held_write"]
to       = ["u_reg_port.core_addr", "u_reg_port.core_wdata", "u_reg_port.core_write"]
reason   = "register request held in clk_reg until the acknowledge returns, taken in clk_core on the synchronized request"

[[crossing]]
scheme   = "qualified"
from     = ["u_reg_port.result_rdata", "u_reg_port.result_err"]
to       = ["u_reg_port.reg_rdata", "u_reg_port.reg_err"]
reason   = "read data and error held in clk_core until the next completed access, also through a core reset, taken in clk_reg on the synchronized acknowledge"

[[crossing]]
scheme   = "qualified"
from     = ["u_tod_port.snapshot"]
to       = ["u_tod_port.pps_time"]
reason   = "time-of-day snapshot held in clk_tod until the acknowledge returns, taken in clk_core on the synchronized request"

[[crossing]]
scheme   = "reset"
modes    = ["func"]
from     = ["rst_core_n"]
to       = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2",
            "u_reg_port.u_core_running.stage1", "u_reg_port.u_core_running.stage2"]
reason   = "core reset into its reset synchronizer and the register port's running flag, which clears at once and releases after two clk_reg edges"

[[crossing]]
scheme   = "reset"
modes    = ["func"]
from     = ["rst_reg_n"]
to       = ["u_reg_reset_sync.stage1", "u_reg_reset_sync.stage2"]
reason   = "register port reset into its reset synchronizer"

[[crossing]]
scheme   = "reset"
modes    = ["func"]
from     = ["rst_tod_n"]
to       = ["u_tod_reset_sync.stage1", "u_tod_reset_sync.stage2",
            "u_reg_port.u_tod_running.stage1", "u_reg_port.u_tod_running.stage2"]
reason   = "time-of-day reset into its reset synchronizer and the register port's running flag, which clears at once and releases after two clk_reg edges"

[[crossing]]
scheme   = "synchroniser"
from     = ["rst_core_n"]
to       = ["u_reg_port.u_core_status.meta"]
reason   = "core reset pin into the register port's status synchronizer, whose output core_up is the only core status that the port's state machine reads, synchronous at both edges"

# ----------------------------------------------------------------------------
# Goals of releases 1.4 and 1.5
# ----------------------------------------------------------------------------

# Workload power less the macros' share, spares included, at most 5% above
# the 16.97 mW of release 1.3 (run 028). The repairs add about 1,500 flops,
# the tail copy and the look-ahead times, most of them behind clock gates.
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 17.82

# Hold at least the +5.6 ps of release 1.1 at every corner
[[goal]]
figure = "hold_slack_ns"
min    = 0.0056

# The 1.4 outline, 468.18 x 117.99 um, derived at 52.5% starting
# utilization from the repaired netlist and the planned spare area, the
# lowest value whose die fits the locked limit
[[goal]]
figure = "die_area_um2"
max    = 55241
