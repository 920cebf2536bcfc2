include = "signoff/l2_prefetch.limits.toml"
design = "build/reset_fix/design.json"

# release 1.2: the APB ready gated by the APB reset and the counter acknowledge held through a core
# reset, as an ECO on the routed database of release 1.1; the synthesized netlist is the patched
# RTL's, for equivalence
[files]
synth = "build/reset_fix/synth/l2_prefetch.v"
odb = "build/reset_fix/final/l2_prefetch.odb"
gds = "build/reset_fix/final/l2_prefetch.gds"

[frozen]
start = "build/llc_only/final/l2_prefetch.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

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
reason = "the held count and error flag stay unchanged from the acknowledge until the core has seen the request low, since a core reset keeps a raised acknowledge until then and the request is never answered twice (assertion held_stable in u_counter_crossing), and the APB side reads them only after the acknowledge has passed u_counter_crossing.u_acknowledge_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
to = ["u_core_reset_sync.sync_stage1", "u_apb_reset_sync.sync_stage1"]
modes = ["func"]
reason = "the reset pins are asynchronous and each reaches only the first stage of its own domain's reset synchronizer"

[power]
workload = "test=workload"

# hand-off views of release 1.2, committed by make fix-hand-off
[[rebuilt]]
committed = "views/reset_fix/*.lef"
built = "build/reset_fix/views/*.lef"

[[rebuilt]]
committed = "views/reset_fix/*.lib"
built = "build/reset_fix/views/*.lib"

[[rebuilt]]
committed = "views/reset_fix/*.sdc"
built = "build/reset_fix/views/*.sdc"

# the ECO's own targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
min = 2

# testbench checks of the two mends on their bad inputs, planted in the patched copy
[[fault]]
name = "reset_fix_pready_ungated"
build = "patch -p1 --batch -d build/reset_fix/src/rtl < tests/cases/reset_fix_pready_ungated.patch"
fails = "bench"
needs = ["build/reset_fix/src/patched"]
release = true

[[fault]]
name = "reset_fix_acknowledge_cleared"
build = "patch -p1 --batch -d build/reset_fix/src/rtl < tests/cases/reset_fix_acknowledge_cleared.patch"
fails = "bench"
needs = ["build/reset_fix/src/patched"]
release = true
