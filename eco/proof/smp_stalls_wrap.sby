# ----------------------------------------------------------------------------
# smp_stalls_wrap.sby    Count, wrap and reset proof of SMP_STALLS
# ----------------------------------------------------------------------------

[tasks]
prove
cover

# Every assertion relates two neighbouring cycles, so induction closes at a
# depth of two and the prove task needs no longer run.
[options]
prove: mode prove
prove: depth 2
cover: mode cover
cover: depth 3

[engines]
smtbmc z3

[script]
read_slang teq_ctrl.sv teq_sync.sv smp_stalls_wrap.sv --top teq_ctrl
prep -top teq_ctrl

[files]
build/eco1/src/rtl/teq_ctrl.sv
build/eco1/src/rtl/teq_sync.sv
eco/proof/smp_stalls_wrap.sv
