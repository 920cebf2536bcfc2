include = "signoff/l2_prefetch.limits.toml"
design = "design.json"

[files]
synth = "build/synth/l2_prefetch.v"
odb = "build/final/l2_prefetch.odb"
gds = "build/final/l2_prefetch.gds"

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

# hand-off views, committed by make hand-off
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/views/*.sdc"

# own checks on their bad inputs
# The commands give make -o for the stage database that a check reads. Without it make would
# rebuild the flow in the copy from sources newer than the build, over the planted file.
[[fault]]
name = "floorplan_misplaced"
build = "BAD_ODB=build/place/place.odb openroad -exit -threads 1 tests/cases/floorplan_misplaced.tcl"
command = "make -o build/place/place.odb check-floorplan THREADS=1"
says = "FAIL orientation"
needs = ["build/place/place.odb", "build/floorplan/floorplan.odb"]
release = true

[[fault]]
name = "place_floating_supply"
build = "BAD_ODB=build/place/place.odb openroad -exit -threads 1 tests/cases/place_floating_supply.tcl"
command = "make -o build/place/place.odb check-place THREADS=1"
says = "check_place: supply_pin"
needs = ["build/place/place.odb"]
release = true

# On a failure the target prints only the end of its log, which holds the macro table but not
# the skew lines, so those are taken from the log.
[[fault]]
name = "clock_slow_macro_branch"
build = "BAD_ODB=build/cts/cts.odb openroad -exit -threads 1 tests/cases/clock_slow_macro_branch.tcl"
command = "make clock-report THREADS=1 || { grep '^FAIL' build/checks/clock_report.log; exit 1; }"
says = "FAIL clk flop_macro_skew"
needs = ["build/cts/cts.odb"]
release = true

[[fault]]
name = "slvt_heavy"
build = "BAD_ODB=build/place/place.odb openroad -exit -threads 1 tests/cases/slvt_heavy.tcl"
command = "make cell-mix MIX_ODB=build/place/place.odb"
says = "FAIL slvt_share"
needs = ["build/place/place.odb"]
release = true

[[fault]]
name = "utilization_short_core"
build = "BAD_ODB=build/floorplan/floorplan.odb openroad -exit -threads 1 tests/cases/utilization_short_core.tcl"
command = "make utilization"
says = "FAIL utilization"
needs = ["build/floorplan/floorplan.odb"]
release = true

[[fault]]
name = "scan_chains_short"
build = "cp tests/cases/scan_chains_short.txt build/stitch/chains.txt"
command = "make -o build/stitch/stitch.odb scan-sim"
says = "scan_sim: FAIL"
needs = ["build/stitch/l2_prefetch.v", "build/cell_models/asap7.v"]
release = true

[[fault]]
name = "reset_sim_lost_reset"
build = "patch -p1 --batch -d rtl < tests/cases/reset_sim_lost_reset.patch"
command = "make reset-sim"
says = "reset_sim: FAIL"
needs = ["build/cell_models/asap7.v"]
release = true

[[fault]]
name = "abstract_faults"
build = "python3 tests/cases/abstract_faults.py build/views/l2_prefetch.lef build/views/abstract_faults.lef && mv build/views/abstract_faults.lef build/views/l2_prefetch.lef"
command = "make check-abstract"
says = "FAIL bands"
needs = ["build/views/l2_prefetch.lef", "build/final/l2_prefetch.def"]
release = true

[[fault]]
name = "model_clock_driver"
build = "MODEL_CORNER=ss BAD_MODEL=build/views/l2_prefetch_ss.lib openroad -exit -threads 1 tests/cases/model_clock_driver.tcl"
command = "make check-model VIEW_CORNERS=ss THREADS=1"
says = "FAIL model_ss"
needs = ["build/final/l2_prefetch.odb", "build/views/l2_prefetch_ss.spef", "build/views/l2_prefetch_ss.lib"]
release = true

[[fault]]
name = "handoff_sdc_faults"
build = "GOOD_SDC=build/views/l2_prefetch_func.sdc BAD_SDC=build/views/l2_prefetch_func.sdc tclsh tests/cases/handoff_sdc_faults.tcl"
command = "make check-sdc THREADS=1"
says = "FAIL sdc_func"
needs = ["build/final/l2_prefetch.odb", "build/final/l2_prefetch.v", "build/views/l2_prefetch_ss.spef", "build/views/l2_prefetch_ff.spef", "build/views/l2_prefetch_func.sdc", "build/views/l2_prefetch_shift.sdc"]
release = true

[[fault]]
name = "paths_unknown_register"
build = "BAD_ODB=build/final/l2_prefetch.odb openroad -exit -threads 1 tests/cases/paths_unknown_register.tcl"
command = "make -o build/final/l2_prefetch.odb path-classes"
says = "no class for other (SDFLx1_ASAP7_75t_L)"
needs = ["build/final/l2_prefetch.odb", "build/views/l2_prefetch_ss.spef", "build/views/l2_prefetch_ff.spef"]
release = true

# Only the SS parasitics are cut, so the FF sessions pass and the target must still fail.
[[fault]]
name = "paths_spef_truncated"
build = "GOOD_SPEF=build/views/l2_prefetch_ss.spef BAD_SPEF=build/views/l2_prefetch_ss.spef tclsh tests/cases/paths_spef_truncated.tcl"
command = "make -o build/final/l2_prefetch.odb path-classes"
says = "FAIL input: STA-1670"
needs = ["build/final/l2_prefetch.odb", "build/views/l2_prefetch_ss.spef", "build/views/l2_prefetch_ff.spef"]
release = true

[[fault]]
name = "paths_spef_missing"
build = "rm build/views/l2_prefetch_ss.spef build/views/l2_prefetch_ff.spef"
command = "make -o build/final/l2_prefetch.odb path-classes"
says = "cannot be read"
needs = ["build/final/l2_prefetch.odb", "build/views/l2_prefetch_ss.spef", "build/views/l2_prefetch_ff.spef"]
release = true

# testbench checks on their bad inputs
[[fault]]
name = "control_offer_late"
build = "patch -p1 --batch -d rtl < tests/cases/control_offer_late.patch"
fails = "bench"
release = true

[[fault]]
name = "latency_saturation_short"
build = "patch -p1 --batch -d rtl < tests/cases/latency_saturation_short.patch"
fails = "bench"
release = true

[[fault]]
name = "timely_window_unwrapped"
build = "patch -p1 --batch -d rtl < tests/cases/timely_window_unwrapped.patch"
fails = "bench"
release = true
