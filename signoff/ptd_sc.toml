# Subcarrier partition sign-off

include = "signoff/ptd_sc.limits.toml"
design = "designs/ptd_sc.json"

[files]
synth = "build/ptd_sc/synth.v"
odb = "build/ptd_sc/final.odb"
gds = "build/ptd_sc/final.gds"

# modes, full rate first
[[mode]]
name = "full"
sdc = ["constraints/ptd_sc_full.sdc"]

[[mode]]
name = "half"
sdc = ["constraints/ptd_sc_half.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptd_sc_shift.sdc"]

# port drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# The tester's budget while shifting. The samples come straight from the top's pins, which the tester
# holds still, so they change no earlier than half the scan period after a scan_clk edge
# (doc/interface.rst, Scan).
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [50.0, 50.0]
output_pct = [0.0, 50.0]

# The other inputs come from the top's or the neighbouring partitions' flops, which shift too.
[[timing.port]]
name = ["core_rst_n", "rate_half", "scan_in*", "ring_rst_n", "ring_in*", "ring_out_ready"]
modes = ["shift"]
input_pct = [0.0, 50.0]

# Port budgets derived from the top's: its budget plus 90 ps of top delay on the
# sample and timing error paths, half the period towards top_align and between
# neighbouring partitions on the ring and the scan chains.
[[timing.port]]
name = ["rx_sample*"]
modes = ["full"]
input_ns = [0.040, 0.702]

[[timing.port]]
name = ["rx_sample*"]
modes = ["half"]
input_ns = [0.040, 1.314]

[[timing.port]]
name = ["ted_error*"]
modes = ["full"]
output_ns = [0.0, 0.5135]

[[timing.port]]
name = ["ted_error*"]
modes = ["half"]
output_ns = [0.0, 0.9370]

[[timing.port]]
name = ["sc_sym*"]
modes = ["full", "half"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["core_rst_n", "rate_half"]
modes = ["full", "half"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["ring_rst_n", "ring_in*", "ring_out*", "scan_in*", "scan_out*"]
modes = ["full", "half"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Crossings between ring_clk and core_clk: a four-phase handshake with held
# address, data and answer, and the core reset seen from the ring node.
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage_q"]
reason = "the core reset as a level, two flops in ring_clk, so that the node answers with an error while the core side is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acc_req"]
reason = "request of the four-phase handshake, two flops in core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.buffer_data"]
reason = "address, write flag and data are held in the ring node's buffer from before the request until the acknowledge returns, and the synchronized request opens the register bank"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acc_ack"]
reason = "acknowledge of the four-phase handshake, two flops in ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.acc_rdata", "u_regs.acc_error"]
reason = "the answer is held by the register bank from the access until the next one, and the ring node keeps the last value taken before the synchronized acknowledge drops its request"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched into the placed design, and the RTL ties the scan outputs low"

# the top's SRAMs, simulated with the bench
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# partition share of the core_clk tree
[[goal]]
figure = "clock_latency_ns"
max = 0.240

[[goal]]
figure = "clock_skew_ns"
max = 0.030
