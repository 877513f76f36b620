include = ["signoff/dpm_scorer.limits.toml", "signoff/power_sources.toml"]
name = "dpm_scorer_1_3"
design = "design.json"

[files]
synth = "build/synth/dpm_scorer.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# hand-off views, committed by make views-commit and built again by make views
[[rebuilt]]
committed = "views/release-1.3/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/release-1.3/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/release-1.3/*.sdc"
built = "build/views/*.sdc"

[[rebuilt]]
committed = "views/release-1.3/*_scan_chains.txt"
built = "build/views/*_scan_chains.txt"

[[rebuilt]]
committed = "views/release-1.3/*_spare_cells.txt"
built = "build/views/*_spare_cells.txt"

# the 1.2 GHz speed grade: the core clock's period in the functional mode
[[goal]]
figure = "period_ns"
max = 0.833

# power on the sign-off workload, at the new period
[[goal]]
figure = "power_mw"
max = 80

# drivers and loads of the interface specification
[[timing.port]]
name = "part_tready"
load_ff = 4

[[timing.port]]
name = "root_tready"
load_ff = 4

[[timing.port]]
name = "detect_t*"
load_ff = 10

[[timing.port]]
name = "ahb_h*"
load_ff = 6

[[timing.port]]
name = "scan_out*"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"

# scan shift at 100 MHz: the scan ports take a quarter of the period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[fault]]
patch = "tests/faults/keep_withdrawn_macro.patch"
command = "make check-platform"
says = "synthesis accepted fakeram7_256x256"

# the macro clock gates: forced on, the macros take edges without accesses, which the
# macro clock test counts; forced off, reads and writes are lost
[[fault]]
patch = "tests/faults/macro_clock_enable_on.patch"
command = "make check-macro-clock"
says = "over the margin"

[[fault]]
patch = "tests/faults/macro_clock_enable_off.patch"
fails = "bench"

# the core's synchronizer of fabric_rst_n with one stage, and with none
[[fault]]
patch = "tests/faults/fabric_reset_core_one_stage.patch"
build = "make crossing-fault-def"
fails = "crossings:reset/fabric_rst_n"

[[fault]]
patch = "tests/faults/fabric_reset_core_no_stage.patch"
build = "make crossing-fault-def"
fails = "crossings:reset/fabric_rst_n"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flip-flops and stitches the chains, and functional mode holds scan_en and test_mode low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from the fabric clock into the core clock"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave answers every transfer alike, NONSEQ and SEQ included, so the AHB-Lite burst and protection signals and the low bit of htrans carry nothing that it needs"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.commit_request", "u_ahb_slave.start_request", "u_config_sync.accepted", "u_config_sync.acknowledge", "u_filter_load_sync.accepted", "u_filter_load_sync.acknowledge", "u_status_sync.busy_register", "u_status_sync.copied", "u_status_sync.toggle"]
reason = "four-phase requests, acknowledges and verdicts, the busy level and the stripe-end toggle each pass a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.first_stage", "u_fabric_reset_sync.second_stage", "u_fabric_reset_core_sync.first_stage", "u_fabric_reset_core_sync.second_stage"]
stages = 2
reason = "an outside pin, synchronized on both edges in each clock domain; the second stages take it only in test mode"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
stages = 2
reason = "an outside pin, synchronized on both edges; the second stage takes it only in test mode"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.second_stage"]
stages = 2
reason = "the core's synchronized reset, passed to the fabric side's status through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.held_value"]
to = ["u_status_sync.status_aborted", "u_status_sync.status_last_count", "u_status_sync.status_last_stalls", "u_status_sync.status_part_error", "u_status_sync.status_root_error"]
reason = "held in the core from one stripe end to the next and copied on a change of the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_config_registers.g_staging[*].staging_value", "u_config_registers.commit_index"]
to = ["u_filter_memory.write_data", "u_filter_memory.address", "u_filter_memory.chip_enable", "u_filter_memory.write_enable"]
reason = "the held commit transfer keeps the staging cell and index stable until the acknowledge falls; the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_registers.reg_*", "u_config_registers.g_part[*].cost", "u_config_registers.g_part[*].anchor_x", "u_config_registers.g_part[*].anchor_y"]
to = ["u_config_sync.cfg_*", "u_config_sync.size_valid"]
reason = "the held start transfer keeps the configuration stable until the acknowledge falls; the core takes the size check until the synchronized request rises and copies the configuration on the accepting edge"
