include = "signoff/aquifer_dcf_fix125.limits.toml"

# The patched copy of the design, which make fix125-copy builds
design = "$build/fix125/design.json"
patience = 4

# build folder of the flow, as make's BUILD, and the 125 MHz revision's folder in it
[vars]
build = "build"
eco125 = "build/eco"

# The patched copy's synthesis, and the layout after the functional ECO and its timing round
[files]
synth = "$build/fix125/synth/aquifer_dcf.v"
def = "$build/fix125/layout/final.def"
gds = "$build/fix125/layout/final.gds"

# The 125 MHz revision's routed layout, which the functional ECO changes and its timing round resizes and
# buffers; the function changes, so the logic is not held
[frozen]
start = "$eco125/final.def"
keep = ["clock_tree", "ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clk_period = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched after global placement"

# The workload run at the revision's clock
[power]
workload = "test=workload +period_ns=8.0"

# scan ports in functional mode: held by the chains' ends, timed like the shot links
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are byte addresses of 32-bit registers, so the two low bits are ignored"

[[allow]]
what = "unread_input"
names = ["in_data[0]", "in_data[1]", "in_data[2]"]
reason = "the interface takes bits 2 to 0 of an input record as zero"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has bits 31 to 28; they are reserved and read as 0"

[[allow]]
what = "constant_output"
names = ["viol_data[31]"]
reason = "bit 31 of a violation record has no reason assigned and is always 0"

# The extra rule sets are left out as at a release of a block of this size
[decks]
extra_rules = false

# Clock-domain crossings of the limit and status transfers, and the two resets
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.limit_acknowledge", "u_crossing.limit_request", "u_crossing.set_valid", "u_crossing.status_acknowledge", "u_crossing.status_request"]
reason = "request and acknowledge of the four-phase handshakes, each through a two-stage sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.send_set"]
to = ["u_crossing.receive_set"]
reason = "the limit set is held on the APB side from the request until the acknowledge returns, and the core loads it only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.status_snapshot"]
to = ["u_crossing.status_held"]
reason = "the status snapshot is held in the core from the request until the acknowledge returns, and the APB side loads it only once the synchronized request is seen"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_release.stage_first", "u_core_reset.u_release.stage_second"]
reason = "the core reset is asserted at once and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.u_release.stage_first", "u_apb_reset.u_release.stage_second"]
reason = "the APB reset is asserted at once and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.u_release.stage_second"]
reason = "the core sees the released APB reset through a two-stage sync_bit and takes no limit set while it is low"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.u_release.stage_second"]
reason = "the APB side sees the core reset through a two-stage sync_bit and sends no set while it is high"

# The patched bench again with the check of the expiry hold at the window slots, which binds into the window
# manager and so cannot join the bench of the design's JSON; first_piece is judged by that check alone
[[extra_bench]]
top = "aquifer_dcf_tb"
files = ["$build/fix125/tb/aquifer_dcf_tb_pkg.sv", "$build/fix125/tb/aquifer_dcf_tb.sv", "$build/fix125/tb/expiry_hold_check.sv"]
plusargs = ["+test=workload", "+test=window", "+test=random +seed=2", "+test=first_piece"]

# A drained slot held one scan round too long breaks the expiry hold by less than a shot's latency. Only the
# slot check sees it, and the sign-off bench cannot hold that check, so the project's own bench target runs it
# on the patched copy, after the fault's patch is applied there.
[[fault]]
name = "fix125_slot_held_one_round_more"
build = "make fix125-copy && patch -p1 -d build/fix125 < tests/faults/fix125_slot_held_one_round_more.patch"
command = "make fix125-bench-runs BENCH_QUICK=1 FIX125_BENCH_RUNS=window THREADS=4"
says = "ERROR expiry hold: slot"
