include = "signoff/binner.limits.toml"
design = "design.json"

[files]
synth = "build/binner/1_synth.v"
odb = "build/binner/6_final.odb"
gds = "build/binner/6_final.gds"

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
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Crossings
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

# Own rules, run by drc on the whole layout
# The flow's deck grows M5 and M7 along their own wires for the tip-to-tip rules, so it flags no gap there, and
# grows M4 across the track by a pitch, so it misses a gap when both outer tracks carry a wire past it.
[decks]
own = ["signoff/decks/tip_to_tip.drc"]

# Own checks on bad inputs
[[fault]]
name = "reset_sync_held"
build = "cp tests/faults/reset_sync_held.sv rtl/reset_sync.sv"
command = "scripts/reset_xcheck.sh"
says = "is X"

[[fault]]
name = "floorplan_misplaced"
build = "openroad -python -exit -no_init tests/faults/floorplan_misplaced.py build/binner/3_place.odb build/binner/3_place.odb"
needs = ["build/binner/3_place.odb"]
command = "scripts/check_floorplan.sh"
says = "FAIL  pins"

[[fault]]
name = "pin_even_width"
build = "openroad -python -exit -no_init tests/faults/floorplan_misplaced.py build/binner/3_place.odb build/binner/3_place.odb"
needs = ["build/binner/3_place.odb"]
command = "scripts/check_floorplan.sh"
says = "FAIL  pin_widths"

[[fault]]
name = "spare_in_halo"
build = "openroad -python -exit -no_init tests/faults/floorplan_misplaced.py build/binner/3_place.odb build/binner/3_place.odb"
needs = ["build/binner/3_place.odb"]
command = "scripts/check_floorplan.sh"
says = "FAIL  spares"

# make fingerprint must have run on the unmoved base first, since the check compares with that fingerprint.
[[fault]]
name = "tip_gaps"
build = "python3 tests/faults/tip_gaps.py build/binner/6_final.gds 20 build/binner/6_final.gds"
needs = ["build/binner/6_final.gds"]
command = "python3 scripts/check_tip_gaps.py build/binner/6_final.gds"
says = "FAIL  M5.S.3"

[[fault]]
name = "base_cell_moved"
build = "python3 tests/faults/base_cell_moved.py build/binner/6_final.odb build/binner/6_final.gds"
needs = ["build/binner/6_final.odb", "build/binner/6_final.gds", "build/binner/base_fingerprint/instances.txt.gz"]
command = "make fingerprint-check BASE_FINGERPRINT=build/binner/base_fingerprint"
says = "moved from"

# Release 1.1 targets: power and cells recovered, throughput held at release 1.0's
# The power target is release 1.0's 72.62 mW less the 8.21 mW that the measures of release 1.1 are estimated
# to save (specification, section Power).
[[goal]]
figure = "power_mw"
max = 64.4

[[goal]]
figure = "placed_cells"
max = 131732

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
