include = "signoff/dmc_sched.limits.toml"
design = "designs/dmc_sched.json"

[files]
synth = "build/flow/dmc_sched/results/asap7/dmc_sched/base/1_2_yosys.v"
odb = "build/flow/dmc_sched/results/asap7/dmc_sched/base/6_final.odb"
gds = "build/flow/dmc_sched/results/asap7/dmc_sched/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmc_sched.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmc_sched.shift.sdc"]

# scan flops and chains are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# the bench holds the port partitions, whose buffers are these macros
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# one budget set: 200 ps inside for each pin, 40 ps outside for input hold,
# and the outputs to the ports keep 40 ps for their inputs
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.04, 1.05]
output_ns = [0.0, 1.05]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "p*_credit"
modes = ["func", "shift"]
input_ns = [0.04, 1.05]
output_ns = [-0.04, 1.05]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "p*_stop"
modes = ["func", "shift"]
input_ns = [0.04, 1.05]
output_ns = [-0.04, 1.05]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "p*_rd_*"
modes = ["func", "shift"]
input_ns = [0.04, 1.05]
output_ns = [-0.04, 1.05]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "p*_wr_*"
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
module = "dmc_sched_bus"
text = ["return (down > load) ? down : load;"]
reason = "every command that loads one of these bus timers issues only after that timer has run out, or (tWTR on WR, tRTW on RD) finds it below its own load; the running count exceeds the load only if a timing register is lowered while traffic runs, which the configuration rules of the interface specification exclude"

# by design, with the reason
[[allow]]
what = "unread_input"
names = ["csr_timing[6]", "csr_timing[7]", "csr_timing[14]", "csr_timing[15]", "csr_timing[22]", "csr_timing[23]",
         "csr_timing[30]", "csr_timing[31]", "csr_timing[38]", "csr_timing[39]", "csr_timing[46]", "csr_timing[47]",
         "csr_timing[54]", "csr_timing[55]", "csr_timing[62]", "csr_timing[63]", "csr_timing[70]", "csr_timing[71]",
         "csr_timing[78]", "csr_timing[79]", "csr_timing[86]", "csr_timing[87]", "csr_timing[94]", "csr_timing[95]",
         "csr_timing[120]", "csr_timing[121]", "csr_timing[122]", "csr_timing[123]", "csr_timing[124]",
         "csr_timing[125]", "csr_timing[126]", "csr_timing[127]"]
reason = "the DRAM timing fields are 6 bits in 8-bit lanes, tRFCpb 8 bits and tREFI 16; the top carries the registers whole and the scheduler reads only the fields"

[[allow]]
what = "unread_input"
names = ["csr_port_class[3]", "csr_port_class[4]", "csr_port_class[5]", "csr_port_class[6]", "csr_port_class[7]",
         "csr_port_class[11]", "csr_port_class[12]", "csr_port_class[13]", "csr_port_class[14]", "csr_port_class[15]",
         "csr_port_class[19]", "csr_port_class[20]", "csr_port_class[21]", "csr_port_class[22]", "csr_port_class[23]",
         "csr_port_class[27]", "csr_port_class[28]", "csr_port_class[29]", "csr_port_class[30]", "csr_port_class[31]"]
reason = "each port's byte of PORT_CLASS holds the class in bit 0 and the degraded action in bits 2:1; bit 3 is reserved and the reserved-entries field in bits 7:4 reads back what was written, since every port has six queue entries of its own at 24 entries"

[[allow]]
what = "unread_input"
names = ["csr_write_batch[6]", "csr_write_batch[7]", "csr_write_batch[14]", "csr_write_batch[15]"]
reason = "the write batch thresholds are 6-bit fields in 8-bit lanes"


# standing runs beyond the twelve that a bench may have (BENCH_EXTRA_RUNS)
[[extra_bench]]
top = "dmc_tb"
files = ["rtl/port/*.sv", "rtl/top/*.sv", "tb/*.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=random +seed=49"]
