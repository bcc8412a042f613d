include = "signoff/pse_top.limits.toml"
design = "design.json"
patience = 6

[vars]
power_run = "test=workload"
power_from = "workload_start_ns"
power_to = "workload_end_ns"

[files]
synth = "build/pse_top/synth.v"
odb = "build/pse_top/final.odb"
gds = "build/pse_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pse_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pse_top_shift.sdc"]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v", "macros/sram_model.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v", "macros/sram_model.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v", "macros/sram_model.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name = "pse_slice"
lef = "build/pse_slice/views/pse_slice.lef"
gds = "build/pse_slice/final.gds"
lib = { slow = "build/pse_slice/views/pse_slice_slow.lib", fast = "build/pse_slice/views/pse_slice_fast.lib", typical = "build/pse_slice/views/pse_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the flow after placement"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so the low response bit is always 0 (Actinolite-PSE interface, AXI4-Lite slave)"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32-bit words at word-aligned addresses, so the two low address bits are not decoded (Actinolite-PSE interface, Registers)"

[[extra_bench]]
# The bench holds twelve runs at most, so the reset test's second seed runs here, for coverage and mutants only.
top = "pse_tb"
files = ["tests/pse_tb.sv"]
plusargs = ["+test=resets +seed=3"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous resets enter through two-stage synchronizers that assert at once and release on the clock (Actinolite-PSE interface, Resets)"

[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
