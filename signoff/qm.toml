include = ["signoff/qm.limits.toml", "signoff/qm_bumps.toml"]
design = "designs/qm.json"
patience = 3

[files]
synth = "build/qm/results/asap7/qm/base/1_2_yosys.v"
odb = "build/qm/results/asap7/qm/base/6_final.odb"
gds = "build/qm/results/asap7/qm/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/macros/fakeram7_2048x39.v"]

[[mode]]
name = "func"
sdc = ["constraints/qm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qm_shift.sdc"]

# The partition's views come from its own routed run (make qmb-abstract).
[[macro]]
name = "qmb"
lef = "build/qmb/abstract/qmb.lef"
gds = "build/qmb/results/6_final.gds"
lib = { slow = "build/qmb/abstract/qmb_slow.lib", fast = "build/qmb/abstract/qmb_fast.lib", typical = "build/qmb/abstract/qmb_typical.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chain 0 is swapped and stitched by the flow after synthesis; the partitions' chains are stitched in their own flow"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where chain 0 passes from the pclk segment to the core segment"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-addressed, so the byte offset is ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[14]", "apb_pwdata[15]"]
reason = "no register field occupies bits 15:14"

[[allow]]
what = "unread_input"
names = ["ing_desc[0]", "ing_desc[1]", "ing_desc[2]", "ing_desc[3]", "ing_desc[4]", "ing_desc[5]", "ing_desc[6]", "ing_desc[7]"]
reason = "the last-cell flag and the reserved attribute bits take no part in admission, linking or eviction"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_init.u_sync_clk.meta", "u_init.u_sync_pclk.meta"]
reason = "asserted asynchronously at the pin and released through a two-stage synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb.u_sync_presetn_clk.meta", "u_apb.u_sync_presetn_pclk.meta"]
reason = "asserted asynchronously at the pin and released through a two-stage synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ack_toggle", "u_apb.req_toggle", "u_init.init_done"]
reason = "request and acknowledge toggles of the APB handshake, and the sweep-done level"

[[crossing]]
scheme = "qualified"
from = ["u_apb.access_addr", "u_apb.access_wdata", "u_apb.access_write"]
reason = "held from the request toggle until its acknowledge returns, and taken in core only after the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_rdata"]
to = ["u_apb.apb_prdata"]
reason = "held in core from the acknowledge toggle on, and taken in pclk only after the synchronized acknowledge toggle changes"

# Clock, reset and test pins in the functional mode: no budget of their own
# (the resets are bounded by set_max_delay, scan is held by case analysis),
# only the neighbour's driver and load.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "qmb"
text = ["if (early | count_error | tracker_error | free_error)"]
reason = "the partition's error flag is raised only by a protocol fault (an unlink of a held cell, a full tracker, a missing credit, an acknowledgement without a response, a decrement-queue overflow or a bus transfer before the sweep ends), which no legal input produces"

[[coverage.exclude]]
module = "qm_apb"
text = ["if (|(part_error & ~part_error_last))"]
reason = "STATUS protocol error is set only by a partition's error flag, which no legal input raises"
