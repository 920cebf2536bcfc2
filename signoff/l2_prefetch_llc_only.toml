include = "signoff/l2_prefetch.limits.toml"
design = "build/llc_only/design.json"

# release 1.1: CONTROL bit 2 (LLC only) as an ECO on the routed database of release 1.0; the
# synthesized netlist is the patched RTL's, for equivalence
[files]
synth = "build/llc_only/synth/l2_prefetch.v"
odb = "build/llc_only/final/l2_prefetch.odb"
gds = "build/llc_only/final/l2_prefetch.gds"

[frozen]
start = "build/final/l2_prefetch.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_apb_registers.control[2]$_SDFFE_PN0P_", "u_apb_registers.offer[8]$_DFFE_PP_", "u_control_crossing.copy[8]$_DFFE_PP_"]
reason = "the three new flops are sinks that the clock tree of release 1.0 did not have, each on the leaf net nearest to it. The netlist and logic change by the new bit, and the base layers by the new cells, so they are not kept"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ports that the specification gives no budget: clocks, resets and scan in func, every port in shift
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis; the RTL declares the ports only"

# unread APB bits
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are whole words, so the byte offset is not decoded, and no register has a field above bit 5"

# clock-domain crossings between clk and apb_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.offer_request", "u_apb_registers.read_request", "u_control_crossing.acknowledge", "u_control_crossing.reload_request", "u_counter_crossing.acknowledge", "u_core_reset_sync.q"]
reason = "four-phase request and acknowledge levels of the control and counter handshakes, and the core's reset state seen from the APB side, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.offer"]
to = ["u_control_crossing.copy"]
reason = "the control values stay unchanged while the offer request is high and are loaded into the core's copy only after the request has passed u_control_crossing.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.read_select"]
to = ["u_counter_crossing.held_count"]
reason = "the counter select stays unchanged while the read request is high and is used only after the request has passed u_counter_crossing.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_counter_crossing.held_count", "u_counter_crossing.held_error"]
to = ["u_apb_registers.apb_prdata", "u_apb_registers.apb_pslverr"]
reason = "the held count and error flag are read only after the acknowledge has passed u_counter_crossing.u_acknowledge_sync, and they stay unchanged until the request falls, except that a core reset between the acknowledge and that read clears the acknowledge and lets the core answer the request again with the error flag set. This release keeps that fault, which release 1.2 mends"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
to = ["u_core_reset_sync.sync_stage1", "u_apb_reset_sync.sync_stage1"]
modes = ["func"]
reason = "the reset pins are asynchronous and each reaches only the first stage of its own domain's reset synchronizer"

[power]
workload = "test=workload"

# hand-off views of release 1.1, committed by make llc-hand-off
[[rebuilt]]
committed = "views/llc_only/*.lef"
built = "build/llc_only/views/*.lef"

[[rebuilt]]
committed = "views/llc_only/*.lib"
built = "build/llc_only/views/*.lib"

[[rebuilt]]
committed = "views/llc_only/*.sdc"
built = "build/llc_only/views/*.sdc"

# the ECO's own targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
min = 14

# testbench checks of the new bit on their bad inputs, planted in the patched copy
[[fault]]
name = "llc_only_target_ignored"
build = "patch -p1 --batch -d build/llc_only/src/rtl < tests/cases/llc_only_target_ignored.patch"
fails = "bench"
needs = ["build/llc_only/src/patched"]
release = true

[[fault]]
name = "llc_only_offer_lost"
build = "patch -p1 --batch -d build/llc_only/src/rtl < tests/cases/llc_only_offer_lost.patch"
fails = "bench"
needs = ["build/llc_only/src/patched"]
release = true

[[fault]]
name = "llc_only_read_back_lost"
build = "patch -p1 --batch -d build/llc_only/src/rtl < tests/cases/llc_only_read_back_lost.patch"
fails = "bench"
needs = ["build/llc_only/src/patched"]
release = true

[[fault]]
name = "llc_only_reset_set"
build = "patch -p1 --batch -d build/llc_only/src/rtl < tests/cases/llc_only_reset_set.patch"
fails = "bench"
needs = ["build/llc_only/src/patched"]
release = true

[[fault]]
name = "llc_only_reload_lost"
build = "patch -p1 --batch -d build/llc_only/src/rtl < tests/cases/llc_only_reload_lost.patch"
fails = "bench"
needs = ["build/llc_only/src/patched"]
release = true
