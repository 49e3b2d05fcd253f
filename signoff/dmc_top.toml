include = ["signoff/dmc_top.limits.toml", "signoff/dmc_top.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/dmc_top/results/asap7/dmc_top/base/1_2_yosys.v"
odb = "build/flow/dmc_top/results/asap7/dmc_top/base/6_final.odb"
gds = "build/flow/dmc_top/results/asap7/dmc_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmc_top.shift.sdc"]

# scan flops and chains are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "dmc_port"
lef = "build/flow/dmc_port/results/asap7/dmc_port/base/views/dmc_port.lef"
gds = "build/flow/dmc_port/results/asap7/dmc_port/base/6_final.gds"
lib = { slow = "build/flow/dmc_port/results/asap7/dmc_port/base/views/dmc_port_slow.lib", fast = "build/flow/dmc_port/results/asap7/dmc_port/base/views/dmc_port_fast.lib", typical = "build/flow/dmc_port/results/asap7/dmc_port/base/views/dmc_port_typical.lib" }

[[macro]]
name = "dmc_sched"
lef = "build/flow/dmc_sched/results/asap7/dmc_sched/base/views/dmc_sched.lef"
gds = "build/flow/dmc_sched/results/asap7/dmc_sched/base/6_final.gds"
lib = { slow = "build/flow/dmc_sched/results/asap7/dmc_sched/base/views/dmc_sched_slow.lib", fast = "build/flow/dmc_sched/results/asap7/dmc_sched/base/views/dmc_sched_fast.lib", typical = "build/flow/dmc_sched/results/asap7/dmc_sched/base/views/dmc_sched_typical.lib" }

# lines and branches that no functional input reaches
[[coverage.exclude]]
module = "dmc_top_cmd_station"
text = ["CMD_PREA: begin"]
reason = "the scheduler never issues a precharge-all command (dmc_sched has no CMD_PREA), so the PREab encoding cannot be reached from the top's inputs"

[[coverage.exclude]]
module = "dmc_top_cmd_station"
text = ["default: ;"]
reason = "the scheduler drives cmd_valid only with ACT, RD, WR, PRE and REF, so no other code reaches the station"

[[coverage.exclude]]
module = "dmc_top_cfg_front"
text = ["default: state <= FRONT_IDLE;"]
reason = "the state register only ever holds one of its named states; the default arm serves unused state codes"

[[coverage.exclude]]
module = "dmc_top_csr_access"
text = ["default: state <= TARGET_IDLE;"]
reason = "the state register only ever holds one of its named states; the default arm serves unused state codes"

[[coverage.exclude]]
module = "dmc_top_dfi_ctrl"
text = ["default: state <= UPDATE_IDLE;"]
reason = "the state register only ever holds one of its named states; the default arm serves unused state codes"

[[coverage.exclude]]
module = "dmc_reset_sync"
text = ["assign rst_sync_n = scan_mode ? rst_pin_n : stage2;"]
reason = "scan_mode is held at 0 in functional mode, the only mode of this bench; the scan_mode arm is exercised by the scan shift simulation"

[[coverage.exclude]]
module = "dmc_port_request"
text = ["if (credits != CREDIT_W'(CREDIT_MAX)) begin"]
reason = "the scheduler counts a port's queued requests, held credits and credits in flight against CREDIT_MAX, so a credit never arrives while the port already holds CREDIT_MAX; the guard is a saturation that no input reaches"

[[coverage.exclude]]
module = "dmc_sched_bus"
text = ["return (down > load) ? down : load;"]
reason = "every command that loads one of these bus timers issues only after that timer has run out, or (tWTR on WR, tRTW on RD) finds it below its own load; the running count exceeds the load only if a timing register is lowered while traffic runs, which the configuration rules of the interface specification exclude"

# by design, with the reason
[[allow]]
what = "constant_output"
names = ["axi0_bresp[0]", "axi0_rresp[0]", "axi1_bresp[0]", "axi1_rresp[0]", "axi2_bresp[0]", "axi2_rresp[0]", "axi3_bresp[0]", "axi3_rresp[0]"]
reason = "the controller answers only OKAY or SLVERR, so bit 0 of every B and R response is 0, driven as a constant at the top"

# clock-domain crossings of the register port and the resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_on_cfg.stage1", "u_reset.u_core_sync.stage1"]
modes = ["func"]
reason = "the core reset pin goes only to its two-stage synchronisers, one on each clock"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_reset.u_cfg_sync.stage1"]
modes = ["func"]
reason = "the configuration reset pin goes only to its two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_front.cross_req", "u_csr_access.core_ack", "u_csr_regs.irq"]
reason = "the four-phase request and acknowledge of the register port, and the interrupt level, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_front.cross_we", "u_cfg_front.cross_wdata", "u_cfg_front.cross_addr"]
to = ["u_csr_access.we", "u_csr_access.access_wdata", "u_csr_access.access_addr"]
reason = "held by the register port from before its request until the acknowledge, and taken in the core domain on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_csr_access.core_rdata", "u_csr_access.core_err"]
to = ["u_cfg_front.cfg_rdata", "u_cfg_front.cfg_err"]
reason = "held in the core domain from before the acknowledge until the request falls, and taken in the cfg_clk domain on the synchronised acknowledge"

# standing runs beyond the twelve that a bench may have (BENCH_EXTRA_RUNS)
[[extra_bench]]
top = "dmc_tb"
files = ["tb/*.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=random +seed=49"]
