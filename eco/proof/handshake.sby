# ----------------------------------------------------------------------------
# handshake.sby    Configuration and snapshot crossing proof
# ----------------------------------------------------------------------------

# The proof runs on PDR, because k-induction on z3 does not close. The clocks
# are free inputs, so a path can stall either domain for any number of
# steps, and no depth reaches an induction without a full set of invariants.
# The bmc task is a bounded check of the same properties on z3, and the cover
# task shows each copy and each reset case. The cover task drops the asserts,
# which takes the snapshot compare and the core counters out of its model.
#
# The tasks named after one property assert it alone. They are run on faulty
# copies of the RTL, where each must fail.
#
# The late tasks read eco/proof/teq_sync_late.sv and teq_reset_sync_late.sv in
# place of the two synchronizers, so that a first stage can resolve one edge
# late. Each carries the name of its ideal task as a tag and shares its lines.
# Their free bits are flattened into the top, because the trace of an abc
# engine names them otherwise than the SMT model does and cannot be written.
#
# snap_same asserts that a copy which answers no snapshot changes no status
# register, and that such an arrival comes from an acknowledge that the core
# gave in reset. It is not part of prove, because snap_fresh already excludes
# the copy. Both hold with the late models because of snap_valid. u_regs can
# take an acknowledge that the core gave in reset one clk_reg edge before
# core_alive falls, and such an acknowledge comes with snap_valid low, so no
# copy is made.
#
# snap_cleared asserts that the clk_reg edge after such a copy sees a core or
# register block reset and clears the status registers, and it asserts the
# origin of the arrival as snap_same does. The RTL makes no such copy, so the
# clear holds there without a case to check. A register block that
# ignores snap_valid makes the copy, and one that also keeps its status in a
# core reset must fail snap_cleared_late.
[tasks]
prove
bmc
cover
copy_settled    one
copy_whole      one
snap_settled    one
snap_fresh      one
ready_fresh     one
first_transfer  one
snap_same       one
snap_cleared    one

prove_late           prove late
copy_settled_late    one late copy_settled
copy_whole_late      one late copy_whole
snap_settled_late    one late snap_settled
snap_fresh_late      one late snap_fresh
ready_fresh_late     one late ready_fresh
first_transfer_late  one late first_transfer
snap_same_late       one late snap_same
snap_cleared_late    one late snap_cleared

[options]
multiclock on
prove: mode prove
one: mode prove
bmc: mode bmc
bmc: depth 30
cover: mode cover
cover: depth 60

[engines]
prove: abc pdr
one: abc pdr
bmc: smtbmc z3
cover: smtbmc z3

[script]
read_verilog -sv -formal handshake_step.v
~one: read_slang teq_reset_sync.sv teq_sync.sv teq_ctrl.sv teq_regs.sv handshake.sv --top handshake
copy_settled: read_slang teq_reset_sync.sv teq_sync.sv teq_ctrl.sv teq_regs.sv handshake.sv --top handshake -G CHECK=1
copy_whole: read_slang teq_reset_sync.sv teq_sync.sv teq_ctrl.sv teq_regs.sv handshake.sv --top handshake -G CHECK=2
snap_settled: read_slang teq_reset_sync.sv teq_sync.sv teq_ctrl.sv teq_regs.sv handshake.sv --top handshake -G CHECK=3
snap_fresh: read_slang teq_reset_sync.sv teq_sync.sv teq_ctrl.sv teq_regs.sv handshake.sv --top handshake -G CHECK=4
ready_fresh: read_slang teq_reset_sync.sv teq_sync.sv teq_ctrl.sv teq_regs.sv handshake.sv --top handshake -G CHECK=5
first_transfer: read_slang teq_reset_sync.sv teq_sync.sv teq_ctrl.sv teq_regs.sv handshake.sv --top handshake -G CHECK=6
snap_same: read_slang teq_reset_sync.sv teq_sync.sv teq_ctrl.sv teq_regs.sv handshake.sv --top handshake -G CHECK=7
snap_cleared: read_slang teq_reset_sync.sv teq_sync.sv teq_ctrl.sv teq_regs.sv handshake.sv --top handshake -G CHECK=8
cover: chformal -assert -remove
prep -top handshake
late: flatten

[files]
~late: build/eco1/src/rtl/teq_reset_sync.sv
~late: build/eco1/src/rtl/teq_sync.sv
late:  teq_reset_sync.sv eco/proof/teq_reset_sync_late.sv
late:  teq_sync.sv       eco/proof/teq_sync_late.sv
build/eco1/src/rtl/teq_ctrl.sv
build/eco1/src/rtl/teq_regs.sv
eco/proof/handshake.sv

# read_slang has no global clock and no $anyseq, so the flop clocked at every
# solver step and the free bit of the late models are read with the Verilog
# frontend
[file handshake_step.v]
module handshake_step (input d, output reg q);
  initial q = 1'b0;
  always @($global_clock) q <= d;
endmodule

module handshake_free (output q);
  assign q = $anyseq;
endmodule
