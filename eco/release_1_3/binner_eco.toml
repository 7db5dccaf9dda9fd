# Release 1.3: the metal-only ECO on the routed base of release 1.2, judged on its patched RTL and bench
include = "signoff/binner.limits.toml"
name = "binner"
design = "build/eco/design.json"

# Layout: the ECO's final views, and the netlist of the patched RTL synthesised as release 1.2 was
[files]
synth = "build/eco/1_synth.v"
odb = "build/binner_eco/6_final.odb"
gds = "build/binner_eco/6_final.gds"

# Metal only: the release 1.2 base, rebuilt from this tree and held to its fingerprint, is the start
[frozen]
start = "build/binner/6_final.odb"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/binner_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/binner_scan.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["build/eco/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/tb/models/fakeram7_64x256.sv"]

# Crossings: the ECO adds none, DROP and its reference are fabric flops fed by the snapshot
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each reset pin clears only the two flops of its reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_cdc.request_q", "u_command_cdc.acknowledge_q", "u_status_cdc.request_q", "u_status_cdc.acknowledge_q"]
reason = "four-phase request and acknowledge, each through a two-flop sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.sync_q", "u_fabric_reset.sync_q"]
reason = "each side of a handshake watches the other domain's synchronized reset through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["command_word", "u_regs.command_start_q", "u_regs.command_flush_q", "u_command_cdc.response_q", "u_status_cdc.gen_snapshot.snapshot_q"]
reason = "command, set-up and status words are held while the request is up and captured when the synchronized request arrives, and the refusal is captured when the synchronized acknowledge returns"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after placement"

# Structure
[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_awlock", "axi_wlast"]
reason = "every write is a single 16-byte INCR beat, so these AXI fields never change"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]"]
reason = "every write is one aligned 16-byte beat"

[[allow]]
what = "constant_output"
names = ["axi_wstrb[0]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "word 0 of every beat holds an entry or a header, since a partial beat is written only with a staged first word"

[[allow]]
what = "unread_input"
names = ["axi_bid"]
reason = "responses are only counted, so their ID is not needed"

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "the slave decodes only bit 1, so SEQ and NONSEQ are handled alike and BUSY like IDLE"

# Own checks on bad inputs
# The base's fingerprint check, on a copy of the base with one cell moved
[[fault]]
name = "base_cell_moved"
build = "python3 tests/faults/base_cell_moved.py build/binner/6_final.odb build/binner/6_final.gds"
needs = ["build/binner/6_final.odb", "build/binner/6_final.gds", "runs/base_fingerprint_1_2/instances.txt.gz"]
command = "make fingerprint-check BASE_FINGERPRINT=runs/base_fingerprint_1_2"
says = "moved from"

# Release 1.3 targets: power and the cell count of release 1.2 (no cell is added), the workload and every
# bench figure of release 1.2 held
[[goal]]
figure = "power_mw"
max = 64.4

# Release 1.2's base has 127,545 cells, spares and ties among them; the ECO only connects spares
[[goal]]
figure = "placed_cells"
min = 127545
max = 127545

[[goal]]
figure = "bench_appends_per_kcycle"
min = 3000
max = 3000

[[goal]]
figure = "bench_prims_per_kcycle"
min = 1000
max = 1000

[[goal]]
figure = "bench_w_beats_per_kcycle"
min = 805
max = 805

[[goal]]
figure = "bench_sprite64_appends_per_kcycle"
min = 3284
max = 3284

[[goal]]
figure = "bench_sprite5x3_appends_per_kcycle"
min = 3550
max = 3550

[[goal]]
figure = "bench_quadmesh_appends_per_kcycle"
min = 3464
max = 3464

[[goal]]
figure = "bench_sliver_appends_per_kcycle"
min = 1933
max = 1933

[[goal]]
figure = "bench_fullscreen_appends_per_kcycle"
min = 2356
max = 2356

[[goal]]
figure = "bench_clipped_prims_per_kcycle"
min = 1000
max = 1000

[[goal]]
figure = "bench_backlog_prims_per_kcycle"
min = 1000
max = 1000

[[goal]]
figure = "bench_exhaustion_prims_per_kcycle"
min = 1000
max = 1000

[[goal]]
figure = "bench_latency_awvalid_cycles"
min = 15
max = 15

[[goal]]
figure = "bench_latency_wvalid_cycles"
min = 15
max = 15
