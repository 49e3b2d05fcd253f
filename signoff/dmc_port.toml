include = "signoff/dmc_port.limits.toml"
design = "designs/dmc_port.json"

[files]
synth = "build/flow/dmc_port/results/asap7/dmc_port/base/1_2_yosys.v"
odb = "build/flow/dmc_port/results/asap7/dmc_port/base/6_final.odb"
gds = "build/flow/dmc_port/results/asap7/dmc_port/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmc_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmc_port.shift.sdc"]

# scan flops and chains are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# One budget set for every placed instance: 550 ps inside for the AXI pins,
# whose only path through the top is its north strip, 500 ps for the ready
# inputs, whose hold cell at the top takes 50 ps more, and 200 ps inside for
# every other pin. Inputs assume 40 ps outside for hold, and the requests to
# the scheduler keep 40 ps for its inputs.
[[timing.port]]
name = "axi*"
modes = ["func"]
input_ns = [0.04, 0.70]
output_ns = [0.0, 0.70]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.04, 1.05]
output_ns = [0.0, 1.05]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axi_rready"
modes = ["func"]
input_ns = [0.04, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axi_bready"
modes = ["func"]
input_ns = [0.04, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "req_*"
modes = ["func", "shift"]
input_ns = [0.04, 1.05]
output_ns = [-0.04, 1.05]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.04, 9.0]
output_ns = [0.0, 9.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# lines and branches that no functional input reaches
[[coverage.exclude]]
module = "dmc_reset_sync"
text = ["assign rst_sync_n = scan_mode ? rst_pin_n : stage2;"]
reason = "scan_mode is held at 0 in functional mode, the only mode of this bench; the scan_mode arm is exercised by the scan shift simulation"

[[coverage.exclude]]
module = "dmc_port_request"
text = ["if (credits != CREDIT_W'(CREDIT_MAX)) begin"]
reason = "the scheduler counts a port's queued requests, held credits and credits in flight against CREDIT_MAX, so a credit never arrives while the port already holds CREDIT_MAX; the guard is a saturation that no input reaches"

# by design, with the reason
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the port answers only OKAY or SLVERR, so bit 0 of both responses is always 0; the top drives its own bit 0 and leaves these unread"

[[allow]]
what = "unread_input"
names = ["axi_wlast", "sch_rd_issue", "sch_rd_tag"]
reason = "a write burst's length comes from AWLEN, and read data comes back with its tag from the top's return FIFO, so the port needs neither WLAST nor the scheduler's read issue notice"


# standing runs beyond the twelve that a bench may have (BENCH_EXTRA_RUNS)
[[extra_bench]]
top = "dmc_tb"
files = ["rtl/sched/*.sv", "rtl/top/*.sv", "tb/*.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=random +seed=49"]
