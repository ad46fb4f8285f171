# Top level sign-off

include = "signoff/ptd_top.limits.toml"
design = "design.json"

# The demux's PHY divides rx_clk_h from rx_clk_f, and the constraints time every path between them.
related_clocks = [["rx_clk_f", "rx_clk_h"]]

# where the partition's views are read from
[vars]
sc_views = "build/ptd_sc"

[files]
synth = "build/ptd_top/synth.v"
odb = "build/ptd_top/final.odb"
gds = "build/ptd_top/final.gds"

# modes, full rate first
[[mode]]
name = "full"
sdc = ["constraints/ptd_top_full.sdc"]

[[mode]]
name = "half"
sdc = ["constraints/ptd_top_half.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptd_top_shift.sdc"]

# port drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The tester's budget while shifting. It holds the functional data inputs still, so they change no
# earlier than half the scan period after a scan_clk edge (doc/interface.rst, Scan).
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [50.0, 50.0]
output_pct = [0.0, 40.0]

# While shifting, the scan inputs may change at once after an edge.
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_pct = [0.0, 50.0]

# scan chains, idle in the functional modes
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["full", "half"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# asynchronous resets, each synchronized in its own domains
[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "host_rst_n", "ring_rst_n"]
modes = ["full", "half"]
reason = "outside pins, asserted at once and released through two flops in each domain"

# The partitions take the core reset into ring_clk through their own
# two-flop synchronizer, which the partition's crossing check covers.
[[crossing]]
scheme = "other"
from = ["u_reset.u_core_sync.chain_q"]
to = ["u_sc*.core_rst_n"]
reason = "the core reset reaches each partition's ring node through the partition's own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_core_sync.chain_q", "u_reset.u_host_sync.chain_q", "u_reset.u_host_core_sync.chain_q"]
to = ["u_reset.u_core_host_sync.chain_q", "u_reset.u_host_core_sync.chain_q", "u_reset.u_host_return_sync.chain_q"]
modes = ["full", "half"]
reason = "each side of the SRAM crossing is also reset by the other side's synchronized reset, and the host side by its own reset returned from core_clk, again through two flops each"

# rate mux handshake between the receive clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.rate_half_req"]
reason = "rate request of the ring register bank, two flops in rx_clk_f"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock.enable_half"]
to = ["u_regs.u_status_sync.stage_q"]
reason = "the rate in effect for the status register, two flops in ring_clk"

[[crossing]]
scheme = "other"
from = ["u_clock.enable_half"]
reason = "the rate select into the core clock (the half-rate enable, with which synthesis merges the RTL's copy sel_half), taken without a synchronizer by the writers and the partitions. It changes on a falling edge of rx_clk_h only while core_clk is stopped, 941 ps before the first half-rate edge and 2.8 ns before the first full-rate edge, and the half mode times it as a half-cycle path; the rate-switch netlist simulation checks that it changes only inside a pause and reaches each partition within the partition's rate_half input budget before the next edge there"

# alignment buffer pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_align*.write_gray"]
reason = "Gray-coded write pointers, two flops each in host_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_readout.read_gray_q"]
reason = "Gray-coded read pointer, two flops in the core clock"

# writer status for the ring register bank
[[crossing]]
scheme = "synchroniser"
from = ["writers_running_q", "cut_gray_q"]
reason = "writer state as a level and the cut count in Gray code, two flops each in ring_clk"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are stitched into the chains in the placed design, and the RTL ties the chains of host_clk and the receive clocks low"

# alignment SRAMs, typical view only
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# the hardened partition
[[macro]]
name = "ptd_sc"
lef = "$sc_views/ptd_sc.lef"
gds = "build/ptd_sc/final.gds"
lib = { slow = "$sc_views/ptd_sc_slow.lib", typical = "$sc_views/ptd_sc_typical.lib", fast = "$sc_views/ptd_sc_fast.lib" }

# Insertion budgets of the core and host clocks at the slow corner, each from its pin. The figure
# clock_latency_ns also takes the scan clock of shift mode, which has no insertion budget.
[[goal]]
figure = "clock_arrival_core_clk_full_SS_ns"
max = 0.600

[[goal]]
figure = "clock_arrival_core_clk_half_SS_ns"
max = 0.600

[[goal]]
figure = "clock_arrival_host_clk_full_SS_ns"
max = 0.350

# skew at this level's own registers, every tree and mode

[[goal]]
figure = "clock_skew_ns"
max = 0.080
