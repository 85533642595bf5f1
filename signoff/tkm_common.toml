[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# DIRECTED QUERY CASES
[[extra_bench]]
top = "tkm_query_tb"
files = ["tests/tkm_query_tb.sv"]
plusargs = ["+test=second_abort", "+test=saturate_exact", "+test=apb_pulse"]

# PORT LIMITS BEYOND THE LOCKED ONES
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the chains stitched in the flow, after synthesis"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned and the two low address bits are ignored"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_first", "u_core_reset_sync.u_second"]
modes = ["func"]
reason = "the core reset pin is asserted asynchronously and enters only its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.u_first", "u_apb_reset_sync.u_second"]
modes = ["func"]
reason = "the APB reset pin is asserted asynchronously and enters only its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req", "u_regs.ack"]
reason = "request and acknowledge of the four-phase register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_word", "u_regs.access_wdata", "u_regs.access_write"]
reason = "address, data and direction are held while the request is up and are used only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_rdata", "u_regs.hold_error"]
reason = "read data and error are loaded as the acknowledge rises and are taken only behind the synchronized acknowledge"

# FAULTS
[[fault]]
name = "abstract_keepout"
build = "cp tests/cases/abstract_keepout.lef build/views/tkm.lef"
command = "make check-abstract"
says = "FAIL OBS clear of the keep-out"

[[fault]]
name = "slice_take_unguarded"
patch = "tests/faults/slice_take_unguarded.patch"
command = "make check-slice"
says = "BENCH FAIL"

[[fault]]
name = "ingress_second_abort"
patch = "tests/faults/ingress_second_abort.patch"
command = "make check-query"
says = "BENCH FAIL"

[[fault]]
name = "bank_saturate_carry"
patch = "tests/faults/bank_saturate_carry.patch"
command = "make check-query"
says = "BENCH FAIL"

[[fault]]
name = "regs_late_ack_fall"
patch = "tests/faults/regs_late_ack_fall.patch"
command = "make check-query"
says = "BENCH FAIL"

[[fault]]
name = "regs_ack_sync_late"
patch = "tests/faults/regs_ack_sync_late.patch"
command = "make check-query"
says = "BENCH FAIL"

[[fault]]
name = "bench_random_input_only"
patch = "tests/faults/bench_random_input_only.patch"
command = "make check-bench-random"
says = "PROBE FAIL"
