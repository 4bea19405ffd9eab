# ----------------------------------------------------------------------------
# smp_stalls_read.sby    Snapshot and read proof of SMP_STALLS
# ----------------------------------------------------------------------------

[tasks]
ctrl_prove ctrl prove
ctrl_cover ctrl cover
regs_prove regs prove
regs_cover regs cover

[options]
prove: mode prove
prove: depth 2
cover: mode cover
cover: depth 4

[engines]
smtbmc z3

[script]
ctrl: read_slang teq_ctrl.sv teq_regs.sv teq_sync.sv smp_stalls_read.sv --top teq_ctrl
ctrl: prep -top teq_ctrl
regs: read_slang teq_ctrl.sv teq_regs.sv teq_sync.sv smp_stalls_read.sv --top teq_regs
regs: prep -top teq_regs

[files]
build/eco1/src/rtl/teq_ctrl.sv
build/eco1/src/rtl/teq_regs.sv
build/eco1/src/rtl/teq_sync.sv
eco/proof/smp_stalls_read.sv
