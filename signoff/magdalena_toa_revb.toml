include = ["signoff/magdalena_toa.limits.toml", "signoff/magdalena_toa_revb.bumps.toml"]
design = "design.json"

# the base's synthesized netlist, of which revision B is an ECO
[files]
synth = "build/magdalena_toa/synth.v"
odb = "build/magdalena_toa_revb/final.odb"
gds = "build/magdalena_toa_revb/final.gds"

[frozen]
start = "build/magdalena_toa/final.odb"
keep = ["logic", "ports", "pin_order", "pins"]
except = ["rpt_*"]
reason = "rpt_* are the east pins, which move in with the east edge and keep their order, y positions and layer"

# outline of revision B at 55% starting utilization on the base's height: die 219.024 x 138.240 um
[[goal]]
figure = "die_area_um2"
max = 30278

# at most 3% more instances than the base holds without filler cells (83,918 in run 16)
[[goal]]
figure = "cells_added"
max = 2517

[[mode]]
name = "func"
sdc = ["constraints/magdalena_toa.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/magdalena_toa.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan; functional mode holds scan_mode and scan_en low"

[[macro]]
name = "fakeram_256x64"

# every port is driven and loaded as the interface chapter states
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# shift mode keeps the functional budgets and gives scan 4 ns of the 10 ns period
[[timing.port]]
name = ["chest_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["rpt_*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch between the reg_clk head of scan chain 7 and its core_clk part"

[[allow]]
what = "constant_output"
names = ["rpt_data[59]", "rpt_data[60]", "rpt_data[61]", "rpt_data[62]", "rpt_data[63]"]
reason = "report flags 7 to 3 are defined as zero"

# clock-domain crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.sync_stage1_q", "u_core_reset.sync_stage2_q", "u_core_reset_in_reg.sync_stage1_q", "u_core_reset_in_reg.sync_stage2_q"]
reason = "core reset, asserted asynchronously and released through a two-stage synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["reg_rst_n"]
to = ["u_reg_reset.sync_stage1_q", "u_reg_reset.sync_stage2_q", "u_reg_reset_in_core.sync_stage1_q", "u_reg_reset_in_core.sync_stage2_q"]
reason = "ring reset, asserted asynchronously and released through a two-stage synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_fifo.read_gray_q", "u_ring.u_fifo.write_gray_q"]
reason = "Gray-coded table FIFO pointers, one bit changes per transfer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_handshake.request_q", "u_ring.u_handshake.ack_q"]
reason = "four-phase request and acknowledge of the configuration copy"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_regfile.control_enable", "u_zoom.busy", "u_zoom.table_ready"]
reason = "single-bit levels, ENABLE into the core and the STATUS flags into the ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_regfile.u_subcarriers.value", "u_ring.u_regfile.u_search_bins.value", "u_ring.u_regfile.u_peak_margin.value", "u_ring.u_regfile.u_noise_start.value", "u_ring.u_regfile.u_noise_margin.value", "u_ring.u_regfile.u_noise_log2.value", "u_ring.u_regfile.u_iterations.value", "u_ring.u_regfile.u_delay_min.value"]
reason = "configuration words, held by the ring while the synchronized copy acknowledge loads them into the sequencer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_fifo.g_entry[*].entry_q"]
reason = "table FIFO words, read only while the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_handshake.counts_q"]
reason = "estimate and error counts, held on the core side while the copy request is high and captured on the synchronized request's rising edge"
