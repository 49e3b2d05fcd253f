`verilator_config

// scan inputs are stitched by the flow after synthesis
lint_off -rule UNUSEDSIGNAL -file "rtl/*" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "rtl/*" -match "*'scan_mode'*"

// reserved bits of the timing and write-batch registers
lint_off -rule UNUSEDSIGNAL -file "rtl/sched/dmc_sched.sv" -match "*'csr_timing'*"
lint_off -rule UNUSEDSIGNAL -file "rtl/sched/dmc_sched.sv" -match "*'csr_write_batch'*"

// the package serves every level, and each level reads only its own part
lint_off -rule UNUSEDPARAM -file "rtl/common/dmc_pkg.sv"

// The checks' arming registers start at 0 from their declarations, so that a
// random start judges nothing before a reset has been seen; they feed no
// logic.
lint_off -rule PROCASSINIT -file "rtl/common/dmc_checks_arm.sv"
