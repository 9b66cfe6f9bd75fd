..
   ---------------------------------------------------------------------------
   design_review.rst    Faults found in the plan and their cover
   ---------------------------------------------------------------------------

==========================
Roraima-VPU design review
==========================

1 Scope
=======

The plan was read against the requirements for four kinds of fault: ordinary
operation, limits, errors and mode changes, and the budgets. A second reading of the plan added the cases R2-1 to
R2-6. Each fault below has its failing case, the fix now in the specification,
and the bench run or flow run that covers it. Bench runs are named as in the
Roraima-VPU test plan.

2 Findings
==========

The findings of the first reading are listed below.

===== ======== ========================================================= ============================================================ ===========================================
Id    Severity Failing case                                              Fix                                                          Covered by
===== ======== ========================================================= ============================================================ ===========================================
DR-1  serious  128-element RMSNorm rows back to back with two fixed      Four row macros form one 1,024-word ring, rows are placed    workload run (sixteen 128-element rows),
               row buffers: row N+2 waits for row N's pass 2, and data   back to back with scale and base in a row queue, and the      bench run of 64-element rows
               in runs at about 4.8 elements per cycle                   scalar unit interleaves the rsqrt chains of four rows
DR-2  serious  4,096-element rows with ``out_ready`` low for 500         Pass 1 writes a word only after pass 2 has read the word it  bench runs with 50% and long stalls on
               cycles: row N+2 overwrites words 482 to 511 of row N      replaces, and a bank conflict holds the write in a register  data out during RMSNorm
DR-3  serious  Fresh split with 3.5 in the first group: the exponential  The running maximum is taken from the integer parts as a     back-to-back loop run, softmax cases with
               is packed against an old maximum and gives +Inf           group enters, one cycle before packing; the first group of   large rises and first groups at the range
                                                                         a split sets it                                              ends
DR-4  serious  ROPE_ADVANCE needs 256 issues and the table port during   It is a background operation with the lowest multiplier      workload run with advances across slot
               back-to-back heads                                        priority, and ROPE reads slot registers after the first head changes, bench run of rows during an advance
DR-5  serious  One-group SOFTMAX on entries X, Y, X reads stale state    A SOFTMAX waits for the write-back of every earlier SOFTMAX  bench run X, Y, X and SOFTMAX_FINAL after
                                                                         on its entry                                                 a head's last split
DR-6  serious  Fabric reset for one cycle while acknowledge is high, or  Both bridge halves held in reset while either domain is,     bench runs of a minimum-length reset of
               a core reset missed by the fabric side                    each leaves reset on the far line low, resets held for three each domain with acknowledge high
                                                                         fabric cycles, a cut transfer ends with ERROR
DR-7  serious  A synchronized HRESETn drops the first NONSEQ after       ``ahb_hresetn`` is a synchronous input of ``fabric_clk``     bench run with an access in the first cycle
               reset                                                                                                                  after ``ahb_hresetn`` rises
DR-8  serious  An outline sized from synthesized area reaches 55 to 59%  The trial core is sized from the expected placed area, and   floorplan check on the placed database
               once placed                                               again at RTL freeze from a placed run
DR-9  serious  LOAD_GAIN behind a 4,096-element row overwrites the       LOAD_GAIN waits until every earlier RMSNORM has read its     bench run with LOAD_GAIN behind a
               gains before pass 2 reads them                            last gain word                                               4,096-element row
DR-10 minor    RVT scan flops leave 760 ps, so 830 ps stages fail        Stages are cut to 790 ps with scan, LVT first                first placed run at SS
DR-11 minor    Six lanes need a gearbox and an odd count splits a pair   ``LANES`` is 8, or 4 as the fallback                         trial synthesis cell count
DR-12 minor    AHB-Lite merge write against LOAD_GAIN leaves a mixed     The arbiter holds the macro from read to write, and gain     bench run with AHB-Lite gain writes during
               word                                                      writes are refused while LOAD_GAIN or RMSNORM is pending     LOAD_GAIN
DR-13 minor    A 256-element ROPE reads into the next slot, and an odd   ROPE lengths are even, 2 to 128, else a bad descriptor       bench run of bad descriptors
               length leaves an element without its pair
===== ======== ========================================================= ============================================================ ===========================================

The findings of the second reading are listed below.

===== ======== ========================================================= ============================================================ ===========================================
Id    Severity Failing case                                              Fix                                                          Covered by
===== ======== ========================================================= ============================================================ ===========================================
R2-1  serious  Back-to-back ROPE reads the table every cycle, so an      The slot in use is held in sixteen slot registers after its  workload run through several slot changes
               advance can never write it and the next slot waits        first head, which frees the table port
R2-2  serious  Four SOFTMAX of 4,096 zero scores on one entry wrap a     The denominator has 16 integer bits (32,767 scores per       model test and bench case with four
               denominator with 18 fraction bits to zero                 entry), saturates with DENOM_SAT, and SOFTMAX_FINAL sums in  4,096-score splits on one entry, reciprocal
                                                                         36 bits                                                      ``0x3880``
R2-3  serious  SOFTMAX_FINAL runs beside a SOFTMAX that replaces one of  SOFTMAX_FINAL waits for every earlier write-back, and later  bench run with SOFTMAX_FINAL between splits
               its entries                                               SOFTMAX descriptors wait for its RECIP record                of two heads on the same entries
R2-4  serious  Scalar records cannot be matched to data beats            RESCALE records carry the group index, an END record closes  ordering check on the ports in every
                                                                         every SOFTMAX, beat ``k`` waits for its record, and records  softmax run
                                                                         keep descriptor order
R2-5  serious  ROPE_ADVANCE rewrites a slot while an earlier head on it  An advance waits until every earlier ROPE on its slot has    bench run with data in paused in mid-head
               is paused in mid-head                                     read its last word                                           and an advance of that slot queued
R2-6  serious  An AHB-Lite gain write waits for RMSNORM and blocks the   The write is refused at once with ERROR and GAIN_REFUSED,    bench runs of refused gain writes and of a
               bus, and outlives a fabric reset                          and a core access cut by a fabric reset finishes with its    fabric reset during a core access
                                                                         response dropped
===== ======== ========================================================= ============================================================ ===========================================
