..
   ---------------------------------------------------------------------------
   testplan.rst    Runs of the top-level testbench and their cover
   ---------------------------------------------------------------------------

======================
Roraima-VPU test plan
======================

1 Testbench
===========

``roraima_vpu_tb`` is one self-checking testbench around ``roraima_vpu``,
instantiated as ``dut``. It was written from the Roraima-VPU vector unit
specification and the Roraima-VPU interface, and it sees the design only at
its ports. The same source runs in Verilator (``--binary --timing``) and in
Icarus (``-g2012``). It uses no classes, no DPI and no file writes.

``core_clk`` runs at the period given by ``+period_ns`` (1.0 ns if absent).
``fabric_clk`` runs at 2.5 ns and starts 0.37 ns after the core clock, so the
two clocks never share an edge. With ``+fabric_stretch``, a share of the
fabric cycles chosen at random lasts 2.55 ns, so the phase between the clocks
drifts as between two free-running oscillators. Outputs are sampled on the
rising edge, and inputs change 0.1 ns (core) or 0.2 ns (fabric) after it,
which keeps gated clocks inside the design clear of races with the testbench.

1.1 Test cases
--------------

Every run reads one or more test cases from ``tests/cases``. The cases are
written by ``tests/gen_cases.py``, which builds the stimulus with fixed seeds,
runs it through the bit-exact reference model and writes the expected
results. The generated files are committed with the generator and carry a
one-line comment naming it.

The stimulus follows the data of an LLM decode step. Activations are normally
distributed with one channel in a hundred scaled by 20 to 60, gains are near
1.0, and ROPE heads are normally distributed with a standard deviation of 2. The recurrence state and the
table slots come from the frequency set of a 128-dimension head with base
10,000. Scores are spread over tens of log2 units below the running maximum,
and a chosen fraction of the groups (a quarter unless stated) raises it by one
to five units. Lanes past the length of a ROPE or SOFTMAX carry large values
that the unit must ignore. Corner values are added where each run lists them.

A case is a folder of hex files, one item a line, read with ``$readmemh``.
They are listed below.

============ ======= =====================================================================
File         Width   Contents
============ ======= =====================================================================
count.hex    32      number of descriptors, input beats, output beats, records, ``ahb.hex``
                     operations, ``post.hex`` operations, ``mid.hex`` operations, and 1
                     if the run has a further phase
desc.hex     64      descriptors in the order sent
in.hex       128     data in beats in the order sent
out.hex      128     expected data out beats
scal.hex     32      expected scalar out records
ahb.hex      64      AHB-Lite operations done before the first descriptor
mid.hex      64      operations done while the descriptors run
post.hex     64      AHB-Lite operations done once every output has been received
============ ======= =====================================================================

An operation holds its kind in bits 63:56, the address in bits 47:32 and the
data in bits 31:0. The kinds are listed below.

===== =========================================================================
Kind  Operation
===== =========================================================================
01    write, OKAY expected
02    read, OKAY and the data expected
03    write, ERROR expected
04    read, ERROR expected
05    read, OKAY expected, data not compared
06    halfword write (HSIZE 1), ERROR expected
07    IDLE transfer with HSEL high, zero-wait OKAY expected
10    wait until the given number of data in beats has been taken
11    wait until the given number of data out beats has been received
12    wait the given number of core cycles
13    read STATUS until BUSY is clear, at most 400 times
14    hold ``in_valid`` low for the given number of cycles before the beat given
      in the address field
20    power-up reset sequence of section 2.4
21    mid-run reset sequence of section 2.4
===== =========================================================================

The testbench checks that every file holds exactly the number of items in
``count.hex``, and that the descriptors take as many beats and give as many
beats and records as the files hold. A missing or short file fails the run.

1.2 Checks
----------

The checks below run in every run. The first failure prints ``BENCH FAIL``
with the reason, the case and the time, and ends the run. ``BENCH PASS`` is
printed only when every expected item has been seen and no further output
has appeared for 64 cycles.

========================= ==============================================================================
Check                     Rule
========================= ==============================================================================
data out                  each beat equals the next beat of ``out.hex``, and no beat beyond it is offered
scalar out                each record equals the next record of ``scal.hex``
RESCALE order             beat ``k`` of a SOFTMAX is not offered before the cycle after its RESCALE record
                          is accepted (interface, section 4)
handshake                 ``out_valid``, ``scal_valid`` and their data hold until the transfer, and no
                          handshake output is unknown (interface, section 2)
data in                   ``in_ready`` is low whenever every descriptor taken so far has all its beats
                          (interface, section 2)
core reset                ``in_ready``, ``desc_ready``, ``out_valid`` and ``scal_valid`` are low from the
                          third core edge after ``core_rst_n`` falls to the second edge after it rises,
                          sampled ahead of each edge from the fourth on (vector unit specification,
                          section 6.2)
AHB-Lite responses        OKAY or ERROR as the operation expects, read data where compared, every ERROR in
                          two cycles, completion within 400 fabric cycles (interface, section 5)
idle bus                  HREADYOUT high and HRESP low with no transfer, and in a fabric reset from its
                          second edge on (vector unit specification, section 6.2)
first access              a read of ID in the first cycle with ``ahb_hresetn`` high completes OKAY with
                          ``0x52560108``, at the start of every run
watchdog                  a transfer on some port at least every 20,000 core cycles
========================= ==============================================================================

1.3 Plusargs
------------

Each run is chosen with ``+test``, and the stall settings apply to every phase
of the run. The stalls run defaults to 25% on every port, the out_stall run to
50% on data out with a 700-cycle stall every 2,500 cycles, and the
reset_fabric run to 10% on data in and data out. Other runs have no stalls by
default, and the loop, short_splits and workload runs refuse any. The plusargs
are listed below.

====================== ===========================================================================
Plusarg                Use
====================== ===========================================================================
``+test=NAME``         run, and the first case ``NAME_0``
``+cases=NAME``        cases ``NAME_0`` onward under the rules of the run, except for the reset runs
``+seed=N``            seed of the stall generators, 1 by default
``+period_ns=P``       core clock period in ns
``+in_stall=P``        percent of cycles in which data in holds back its next beat
``+desc_stall=P``      percent of cycles in which the descriptor source holds back
``+out_stall=P``       percent of cycles with ``out_ready`` low
``+scal_stall=P``      percent of cycles with ``scal_ready`` low
``+out_hold=N``        length of a long ``out_ready`` stall in cycles
``+out_hold_every=N``  cycles from the start of one long stall to the next
``+fabric_stretch=P``  percent of fabric cycles that last 2.55 ns, 15 in the reset order case and
                       0 elsewhere
====================== ===========================================================================

2 Runs
======

The twelve runs of the sign-off configuration are given below with their
plusargs.

=== ====================================================================================
Run Plusargs
=== ====================================================================================
1   ``+test=rmsnorm``
2   ``+test=rope``
3   ``+test=softmax``
4   ``+test=bad_desc``
5   ``+test=out_stall``
6   ``+test=stalls +seed=1``
7   ``+test=stalls +seed=2 +in_stall=60 +desc_stall=10 +out_stall=60 +scal_stall=80``
8   ``+test=concurrent``
9   ``+test=reset_core``
10  ``+test=reset_fabric``
11  ``+test=loop``
12  ``+test=workload``
=== ====================================================================================

The bench check of the sign-off command takes twelve runs at most, so run 3
ends with the case ``short_splits_0`` of section 2.5 and run 9 with the case
``reset_order_0`` of section 2.4. Each of the two cases also runs alone, with
``+test=short_splits`` or ``+test=reset_order``.

The content of each run and the design review findings that it covers are
listed below. Findings are named by their identifiers in the Roraima-VPU
design review.

=== ====================================================================== ===============
Run Content                                                                Findings
=== ====================================================================== ===============
1   ID, STATUS, FLAGS, BADCOUNT and EPSILON, IDLE, ERROR for a halfword    DR-1, DR-9
    write, unaligned and unmapped addresses and writes to read-only
    registers, a merged gain write; LOAD_GAIN with corner gains; six
    128-element and six 64-element rows back to back; rows of 8 to 4,096
    elements with zeros, exponent 255, largest and smallest values and
    INVLEN of 0 and of another length; LOAD_GAIN right behind a
    4,096-element row; EPSILON of zero and of -1.0; under zero EPSILON,
    rows of 8 and 64 elements with INVLEN of 1 to 40,000, so the low
    bits of the mean product reach the scale
2   STATE and TABLE by AHB-Lite; STATS entries 1, 50, 126 and 200 read     DR-4, DR-13,
    back after STATE, TABLE and GAIN writes to words of those indices;     R2-5
    every length class on one slot; two advances of one slot around its
    heads; a slot change during an advance; RMSNORM rows while an advance
    runs; the first head of a slot paused for 600 cycles in mid-head with
    the next advance of that slot queued; three heads admitted, the second
    on the slot of a queued advance, while the first pauses for 600 cycles
    on words held in the slot registers
3   one-group SOFTMAX on entries X, Y, X with SOFTMAX_FINAL behind; an     DR-3, DR-5,
    entry evicted and revisited; one head in four splits and the final     R2-2, R2-3,
    right after the last; continued splits from stored and AHB-Lite        R2-4
    state; first groups at +32,767 and at -32,768, a rise of 65,535 and
    large rises; zeros and masked lanes; sixteen splits; entry 255;
    SOFTMAX_FINAL between two heads on the same entries; eight
    4,096-score splits at 2.0 that set DENOM_SAT; four 4,096-score zero
    splits with reciprocal ``0x3880``
4   every bad opcode and every out-of-range length and entry, alone, in    DR-13
    pairs and behind streamed descriptors; the range limits that are
    good; unused bits set in good descriptors; BAD_DESC and BADCOUNT and
    their clearing
5   five 4,096-element and eight 128-element rows with ``out_ready`` low   DR-2
    half the time and for 700 cycles every 2,500
6   six rounds of every operation with 25% stalls on every port            R2-4
7   the case of run 6 with heavy stalls, mostly on scalar out              R2-4
8   AHB-Lite gain writes during LOAD_GAIN and RMSNORM, refused with ERROR  DR-12, R2-6
    and GAIN_REFUSED and without effect; gain reads during RMSNORM;
    STATUS BUSY; STATS reads and writes during SOFTMAX; a gain write
    accepted once no RMSNORM is pending
9   core resets in mid-traffic (section 2.1)                               DR-6
10  fabric resets in mid-traffic (section 2.2)                             DR-6, DR-7,
                                                                           R2-6
11  a 4,096-element row and a 2,048-score split in which 76 of 256         DR-3
    groups raise the maximum, each fed a group in every cycle, 64 ROPE
    heads on a held slot under AHB-Lite table reads, and five new
    128-score splits with a ROPE_ADVANCE after the second, all fed
    without a stall (section 2.3)
12  the sustained workload of section 3                                    DR-1, DR-4,
                                                                           R2-1
=== ====================================================================== ===============

2.1 Core reset
--------------

The run streams one case of LOAD_GAIN, RMSNORM, SOFTMAX and SOFTMAX_FINAL. It
first holds ``core_rst_n`` low for about 100 ns, during which a write and a read must
end with ERROR. It then applies minimum-length resets (7.5 ns) at every fabric
cycle offset from the address phase of a transfer to four cycles past its
response, once at each of two phases of the core clock, and at a different
point of the traffic each time. The transfer alternates between a read of ID,
which must return ``0x52560108`` if it completes OKAY, and a write to EPSILON.

Every reset restarts the case. Its first descriptor and beat are offered from
inside the reset, so they are presented in the first core cycle after it. An
AHB-Lite read follows in the first fabric cycle after ``core_rst_n`` rises
whenever the cut transfer has ended by then. That read may end with ERROR,
but reads eight fabric cycles later must return ID and the EPSILON reset value,
which shows that the cut write was not performed after the reset. The last
restart runs to its end and must match the model.

Two further pairs of resets follow each other directly: a fabric reset in the
first fabric cycle after a core reset ends, and a core reset in the first
cycle after a fabric reset ends, with a read of ID in that cycle. The
specification gives no time for the bridge to leave a core reset, so the
testbench takes eight fabric cycles (20 ns) as the bound.

2.2 Fabric reset
----------------

The run streams a long case of RMSNORM and SOFTMAX with 10% stalls on data in
and data out, and every output is checked as usual. Meanwhile
``ahb_hresetn`` is held low for three fabric cycles at every offset from the
address phase of a transfer to four cycles past its response, twice, so each
offset meets both a write of statistics entry 250 and a read of EPSILON. The
address phase of a read of ID falls in the first cycle with ``ahb_hresetn``
high and must complete OKAY with the ID value, and a write, read-back and read
of EPSILON follow, so a response one transfer late is seen. The run fails if
the traffic ends before the last reset or if no reset falls inside a transfer.

2.3 Loop run
------------

The loop run keeps every source valid and every sink ready. Data in must then
be taken in every cycle inside a descriptor, and also across the boundary
between two streamed descriptors of one kind where no ordering rule holds the
second one back. The testbench applies this rule in two cases.

- A ROPE head follows a head on the same slot with at least as many elements,
  with no descriptor between them.
- A new SOFTMAX split follows a new split, on an entry that none of the four
  splits before it used, with nothing between them except the only
  ROPE_ADVANCE of the case.

The splits behind the advance carry its slot in bits 23:20, which SOFTMAX does
not use, so they must not wait for it. RMSNORM rows are left out, because the
ring and the row queue can hold them back.

The first 4,096-element RMSNORM row and the first new 2,048-score SOFTMAX
split of a loop case are its two loop streams. In ``loop_0`` the row follows
the LOAD_GAIN of its gains, and the split follows the row. From the cycle after
the first beat of a stream is taken to the cycle in which its last beat is
taken, ``in_valid`` and ``in_ready`` must both be high, so a new group enters
in every cycle. The run fails in the first cycle in which either is low.
``out_ready`` and ``scal_ready`` are high throughout, and every output beat and
record is compared with the model as in every run.

The rising groups of the split are counted by the testbench from the scores
in ``in.hex``. A group rises when the largest integer part of its scores
(vector unit specification, section 2.2) exceeds the running maximum that the
groups before it left. The first group sets the maximum and is counted among
the groups but never as a rise. A case whose split rises in fewer than a
quarter of its groups is refused when it is loaded. The generator counts the
rises of ``loop_0`` in the same way, from the scores that it writes, and
refuses to write the case below a quarter.

At the end of the phase the testbench prints one line for each stream and one
for the rises, as below.

.. code-block:: text

   loop RMSNORM row of 4096 elements: 512 groups fed, 512 cycles from the first to the last input beat, 1074 to the last output beat, 0 input cycles missed
   loop SOFTMAX split of 2048 scores: 256 groups fed, 256 cycles from the first to the last input beat, 264 to the last output beat, 0 input cycles missed
   loop SOFTMAX split of 2048 scores: 76 of 256 groups raise the running maximum (29.7%), counted by the testbench from the scores

Both end beats are counted in each span, which is measured from the cycle in
which the first input beat is taken. A stream without a stall therefore spans
as many input cycles as it has groups. The figures of the loop run in the bench
check of ``signoff run signoff/roraima_vpu.toml --only bench`` at commit
d76985c are given below. The generator counted the same 76 rises.

=========================== ====== ============ ============== ======== ============
Stream                      Groups Input span   First input to Missed   Rising
                                   (cycles)     last output    cycles   groups
                                                (cycles)
=========================== ====== ============ ============== ======== ============
RMSNORM row, 4,096 elements 512    512          1,074          0        \-
SOFTMAX split, 2,048 scores 256    256          264            0        76 (29.7%)
=========================== ====== ============ ============== ======== ============

The row's span to its last output holds pass 1, the scale and pass 2. The
same source in Icarus printed the same three lines at that commit.

Three cases that the loop run must refuse are written by the generator. Each
runs as ``+test=loop +cases=NAME`` through ``scripts/bench.sh``, and its make
target passes only when the run fails with the message given below. The
targets are part of ``make checks-bad``, and each failed as expected at commit
d76985c with the message shown.

====================== ================ ==================================================== ==================================
Case                   Make target      Content                                              Message
====================== ================ ==================================================== ==================================
``loop_fail_rises_0``  loop-rises-bad   a split that rises in 51 of its 256 groups (19.9%)   ``the loop SOFTMAX split of 2048
                                                                                             scores raises the running maximum
                                                                                             in 51 of 256 groups (19.9%),
                                                                                             below a quarter``
``loop_fail_stall_0``  loop-stall-bad   a 128-element row ahead of the full row, whose       ``in_ready fell at group 43 of 512
                                        pass 2 starts while the full row streams in. One     of the loop RMSNORM row of 4096
                                        word of the full row then waits a cycle for the      elements``
                                        row store macro that pass 2 reads.
``loop_fail_pause_0``  loop-pause-bad   ``in_valid`` held low for three cycles before group  ``in_valid fell at group 100 of 256
                                        100 of the split (``mid.hex`` kind 14)               of the loop SOFTMAX split of 2048
                                                                                             scores``
====================== ================ ==================================================== ==================================

The second case shows why the loop row follows LOAD_GAIN alone, because a row
directly ahead of it can hold back one of its words.

2.4 Reset order
---------------

The reset order case releases ``core_rst_n`` ahead of ``ahb_hresetn`` at
spacings from 0 to 40 fabric cycles. The integration notes (section 6) allow
any order and spacing once the power-up reset is over, and an access that
starts 8 fabric cycles or more after ``core_rst_n`` is released must complete
normally. Each reset sequence is one operation of ``ahb.hex`` and is followed
by six transfers that must all complete OKAY with the model's data: reads of
ID and of EPSILON at its reset value, a write and read-back of EPSILON, and a
write and read-back of one half of a STATS word.

Kind 20 is a power-up sequence, in which both resets are asserted together
and ``core_rst_n`` is released 64 to 68 fabric cycles later. Kind 21 is a
mid-run sequence, in which ``ahb_hresetn`` is asserted and ``core_rst_n`` is
asserted two fabric cycles later for four fabric cycles. In both kinds,
``ahb_hresetn`` rises 0.2 ns after the fabric edge that ends the spacing. The
fields of the operation are listed below.

======== ========= ==================================================================
Bits     Field     Use
======== ========= ==================================================================
47:32    offset    time from a fabric edge to each edge of ``core_rst_n``, 200 to
                   2,450 ps
23:16    hold      fabric cycles with ``core_rst_n`` low, at least 64 in kind 20 and
                   3 in kind 21
15:8     settle    fabric cycles from the rise of ``ahb_hresetn`` to the first address
                   phase, 0 for the first cycle with HRESETn high
7:0      spacing   ``ahb_hresetn`` rises after fabric edge ``spacing + 1`` counted from
                   the rise of ``core_rst_n``
======== ========= ==================================================================

The case ``reset_order_0`` takes every spacing from 0 to 40 with offsets from
250 to 2,375 ps in steps of 125 ps, for both kinds, so ``core_rst_n`` leads
HRESETn by 0.3 to 103 ns in steps of about 0.13 ns. Each point runs twice. The
first access starts 10 (kind 20) or 12 (kind 21) fabric cycles after HRESETn
rises in one pass, and as early as the rules allow in the other. That is the
first cycle with HRESETn high, but never less than 8 fabric cycles after
``core_rst_n`` rises, which the testbench checks in every sequence.
In this case 15% of the fabric cycles last 2.55 ns, so each sequence meets
the core clock at a new phase. The 2,952 sequences and their 17,712 transfers
take 845 us of simulated time and about 4 s in Verilator. A bridge that
starts a new episode while the far half is held in reset fails this case.

2.5 Short splits
----------------

The short splits case writes statistics entries 0 to 127 and then sends 40
one-beat SOFTMAX descriptors with NEW_SPLIT set on entries 0 to 39, followed
by 40 with NEW_SPLIT clear on entries 64 to 103. Every source is valid and
every sink ready throughout, and the case takes no stalls. Of the continued splits,
15 raise the stored maximum and give a RESCALE record. Data out, records and
the 128 entries, read once STATUS BUSY has cleared, are compared with the
model as in every run.

The run also times every run of two or more SOFTMAX descriptors with the same
NEW_SPLIT on distinct entries. Under the vector unit specification, section 4,
each split takes its first beat in the cycle after the last beat of the split
before it, or one cycle later when it continues a split. The count runs from
the first beat of the first split to the first beat of the last and must be
met exactly, which is 39 cycles for the new splits and 78 for the continued
ones. The testbench prints each count and then fails on the first that
differs.

3 Throughput figure
===================

The workload run first writes the recurrence state and loads 4,096 gains. It
then sends, with the sources always valid and the sinks always ready, four
4,096-element and sixteen 128-element RMSNORM rows, 160 128-element ROPE heads
in four batches of forty on slots 0 to 3, and one head of four 2,048-score
SOFTMAX splits with its SOFTMAX_FINAL. The advance of each next slot is issued
one batch of heads ahead.

For each of the three streams the testbench counts the elements from the
first to the last beat on data in and on data out, and divides by the cycles
between them, both beats included. The least of the six rates is printed as
``FIGURE elements_per_cycle``, and the run fails if it is below 7.9.

4 Not covered
=============

The following are not checked by these runs.

- The BADCOUNT saturation at 65,535, which would take 65,535 bad descriptors.
- Outcomes that depend on one exact cycle: a FLAGS bit set in the cycle of a
  write that clears it, and a BADCOUNT increment in the cycle of a write that
  clears the count.
- AHB-Lite access to a TABLE, STATE or STATS word that a running operation
  uses, whose order is free. Concurrent accesses go to other words.
- Bits 63:48 of a STATS entry after a SOFTMAX has written it back. They are
  compared only where they were zero before.
- Whether a write cut by a reset was performed, which the specification leaves
  open. Only writes that a reset clears afterwards are compared.
- Cycle counts that the specification gives as approximate: the AHB-Lite
  latency, ROPE_ADVANCE, SOFTMAX_FINAL and the scale of a row. STATUS BUSY is
  compared only while a long operation certainly runs and once it has ended.
- The rate of rows shorter than 64 elements and the limits of the row queue.
  Such rows are checked for data only.
- BUSY transfers, which are legal only inside a burst.
- The acknowledge inside the bridge cannot be seen at the ports, so the
  reset runs sweep every offset rather than aim at it.
- Scan shift and the four-state check of control outputs, which have their own
  scripts, and the findings DR-8, DR-10 and DR-11, which the flow checks.

5 Mutation survivors
====================

The mutation run ``signoff run signoff/roraima_vpu.toml --only
lock,design,bench,coverage,mutants -j 4`` at commit c39f44f caught 28 of the 30
mutants of the main draw (93.3%), with two more proved equivalent by the
command, and all 20 of the control draw (100%). The mutation check took
341 s.

The two survivors of the main draw are numbers 2 and 26. Both are proved
equivalent by the formal proofs of section 5.1. The sign-off command left
them undecided, and it does not read the proofs of this section, so its
mutation run still counts them.

The survivors, their effect and their status are given below.

============================== ================================================== ===========
Mutant                         Effect at the ports and cover                      Status
============================== ================================================== ===========
2: ``vpu_cdc_bridge``, reset   ``write_data`` is also loaded while a transfer     proved
and phase terms of             waits in a reset episode, but only while           equivalent
``fabric_start`` stuck at 1    ``request`` is low. The request still rises only
                               in PHASE_RUN, where ``write_data`` is loaded
                               again, so the core half always takes the value
                               loaded as the request rose.
26: ``vpu_clock_gate``,        The word loads on the falling edge before the      proved
clock of the gate of slot      rising edge at which it would load, with the       equivalent
register word 2 inverted       same enable and data. In that cycle the lanes      with
                               take the table data, not the register.             ``scan_en``
                                                                                  low
103: ``vpu_sequencer``,        Every granted AHB-Lite access to GAIN, TABLE or    caught by
``host_select == 2'd3`` stuck  STATE also enables the statistics store with the   run 2
at 1 in ``host_stats``         host's write flag, word index and data. A write
                               then overwrites the STATS entry named by the low
                               eight bits of the word index with the low 64 bits
                               of the merged word, and SOFTMAX write-backs and
                               statistics reads wait during the access. Run 2
                               writes STATS entries 1, 50, 126 and 200 before
                               STATE, TABLE and GAIN writes to words of those
                               indices, and reads the entries back.
============================== ================================================== ===========

The mutant of survivor 103 was also applied by hand to a copy of the
RTL. Run 2 of that copy (``scripts/bench.sh +test=rope``) failed on the
first read-back, as shown below, and the same run passed on the RTL.

.. code-block:: text

   BENCH FAIL ahb.hex operation 341: read 3008 gave 2294501f expected 12345678 [rope_0,  8741.820 ns]

5.1 Equivalence proofs
----------------------

Each proof compares one module as written with a mutated copy of it in a
miter. Both copies share every input, and every output of the two is compared
in every step of the proof. The copy is made when the proof runs, by applying
a patch from ``tests/cases/mutants`` to the RTL file, so a change to the RTL
that the patch no longer fits stops the proof. Every flip-flop and latch of
both copies starts at zero, as in the sign-off command's own proofs, and the
resets are free inputs. The proofs run in SymbiYosys with ``make
mutant-proofs``, which fails on a counterexample, on any verdict other than
PASS and after 900 s without a verdict. The miters and their scripts are in
``tests/proofs``.

A proof holds only under the assumptions that its miter states. They are
given below with the engine and the run time of each proof, from ``make
mutant-proofs`` at commit c39f44f, where both passed.

=================== ============================================================ ==================
Mutant              Assumptions                                                  Engine and time
=================== ============================================================ ==================
``fabric_start``    Each domain's inputs change only as its own clock rises.     k-induction
                    The two clocks never rise together, and ``core_clk`` rises   (yices), depth 16,
                    two or three times in every ``fabric_clk`` period. That      11 s
                    holds at any phase for a 1.0 GHz ``core_clk`` against a
                    ``fabric_clk`` from 375 to 400 MHz. A slower ``core_clk``
                    against the same ``fabric_clk`` is not covered.
``vpu_clock_gate``  Each formal step is half a ``core_clk`` cycle, and the       PDR (ABC), 57 s
clock inverted      inputs change only as ``core_clk`` rises. ``scan_en`` is
                    low, as the sign-off configuration holds it. ``write`` is
                    high only with ``from_table`` high, because the sequencer
                    drives both from the same stage flop
                    (``stage_rope_table[2]``).
=================== ============================================================ ==================

The bridge has two clocks, and the clock gate acts on both edges of one, so
both proofs convert every flop and latch to logic sampled in each formal
step (``multiclock``). The clock gate is modelled by the function of the kit's
``ICGx1`` cell (a latch open while CLK is low, and CLK AND the latch), written
out in ``tests/proofs/icg_model.sv``. The slot registers' outputs are compared
in both halves of every cycle. The PDR engine gave no verdict on the bridge in
ten minutes, so that proof uses k-induction. It adds lemmas that every
register but ``write_data`` is equal in both copies, that neither phase
register holds the unused code 3, and that ``write_data`` is equal while the
request or either stage of its synchronizer is high.

Each assumption on a signal was removed once to see that it is needed, in a
bounded run outside the make target. Without the clock ratio, ``write_data``
differs while the request is still in flight (step 6, at commit 6ec2b38).
Without the rule on ``write`` and ``from_table``, the word is read from the
register half a cycle after the mutant has loaded it (step 1, at commit
15c964c, whose slot registers and clock gate are the same).

A miter that compared nothing would pass as well, so ``make
mutant-proofs-bad`` runs both on a mutant that is not equivalent and passes
only when each ends in a counterexample. The cases and their first failing
step at commit c39f44f are listed below. The bridge case fails on the
``write_data`` lemma, and a bounded run with the output comparison alone
showed an output differ at step 9.

===================================== ==================================================== ==========
Patch                                 Mutation                                             Result
===================================== ==================================================== ==========
``bridge_write_data_held_bad.patch``  ``~request`` left out of ``fabric_start``, so        FAIL,
                                      ``write_data`` is loaded again under a raised        step 8
                                      request
``rope_word_enable_bad.patch``        the gate of slot word 2 is enabled in every cycle    FAIL,
                                                                                           step 2
===================================== ==================================================== ==========

6 Host port unit testbenches
============================

Two unit testbenches drive ``vpu_host`` alone, instantiated as ``u_dut``,
through its AHB-Lite port. A model of the sequencer's memory port stands in
for the memories and returns read data two core cycles after the grant.
Neither drives the top level, so neither is part of the sign-off
configuration. Both run in CI and in ``make signoff`` as ``make unit-host``. Each runner builds its testbench in
Verilator (``--binary --timing``) and in Icarus (``-g2012``), stops with a
message when a tool or a source file is missing, and fails unless every run
prints the line ``PASS``. ``SEED`` sets the seed, 1 by default. The
testbenches, in ``tests/unit`` under their module names, and their commands
are listed below.

=========================== ================================ ==================================================
Testbench                   Command                          Runs
=========================== ================================ ==================================================
``vpu_host_tb``             ``tests/unit/run_host.sh``       RTL synchronizers and late-resolving synchronizers
                                                             in Verilator, four-state in Icarus
``vpu_bridge_power_up_tb``  ``tests/unit/run_power_up.sh``   fabric clock of 2,500 ps and of 2,667 ps in
                                                             Verilator, 2,500 ps in Icarus
=========================== ================================ ==================================================

6.1 Host port testbench
-----------------------

``vpu_host_tb`` drives ``rst`` directly and runs ``fabric_clk`` at 2.503 ns,
so the fabric edges pass through every phase of the core clock about every
170 fabric cycles. Its AHB-Lite master pipelines transfers as the protocol
allows. Every ERROR response must take exactly two cycles, the slave must be
idle while HRESETn is low, and no transfer may wait more than 400 fabric
cycles. The memory model checks that request fields hold until the grant,
that ``mem_lock`` covers each merge from its read to its write, and that
every address is in range. The tests run in the order below.

================================ ==========================================================================
Test                             Content
================================ ==========================================================================
power-up                         a read of ID in the first cycle with HRESETn high after a joint reset, and
                                 no host output unknown
registers                        reset values of ID, STATUS, FLAGS, BADCOUNT and EPSILON, STATUS BUSY, an
                                 EPSILON write and its port, FLAGS and BADCOUNT from core pulses and their
                                 clearing, a flag or count in the cycle of a clearing write, BADCOUNT
                                 saturation at 65,535, 100 back-to-back reads, and the latency of 50
                                 register reads and writes
errors                           every HSIZE but 2, unaligned and unmapped addresses, writes to ID and
                                 STATUS, a refused gain write (ERROR, no effect, GAIN_REFUSED set), and
                                 IDLE, BUSY and unselected transfers pipelined with real ones
memories                         the first and last word and word 37 of each window read lane by lane,
                                 each lane merged alone with the other lanes unchanged, and read back
random traffic                   3,000 transfers in bursts of up to six with grant delays of 0 to 3
                                 cycles, compared with a shadow of every word
fabric reset, acknowledge high   16 fabric resets of three cycles while the acknowledge is high, each
                                 followed by a read in the first cycle with HRESETn high
fabric reset during a merge      a fabric reset while the CSR block waits for its write grant, after which
                                 the merge completes and the next read returns ID
core reset in a write            12 core resets of seven cycles during a write, which must end with ERROR,
                                 and an access in the first cycle after the reset, which may end OKAY or
                                 ERROR but with the matching effect
core held in reset               20 transfers during a 400-cycle core reset, alone and across a fabric
                                 reset, each ending with ERROR within four data-phase cycles
reset storm                      random core, fabric and overlapping resets (200 in Verilator, 20 in
                                 Icarus) under reads of ID and memory words, every read that ends OKAY
                                 returning its word
================================ ==========================================================================

The second Verilator run replaces ``vpu_sync`` with a model that resolves a
changed input one cycle late at random (``SYNC_JITTER``), so two lines
launched together can arrive a cycle apart.

6.2 Bridge power-up testbench
-----------------------------

``vpu_bridge_power_up_tb`` checks that the host port works after any
power-up state of ``vpu_cdc_bridge``. It derives ``rst`` from ``core_rst_n``
through a ``vpu_sync`` on ``core_clk``, as ``roraima_vpu`` does, so ``rst``
follows the pin two core edges late. ``core_clk`` runs at 1.0 GHz and
``fabric_clk`` at the period given by ``+fabric_ps``. A share of the fabric
cycles chosen at random (``+stretch``, 15% by default) lasts 50 ps longer, so
the two clocks drift as free-running oscillators do. Each power-up runs as
follows.

1. Both resets fall together just after a fabric edge. 100 ps after the next
   fabric edge, clear of any core edge, every flip-flop of the bridge, of its
   four synchronizers, of the core reset synchronizer, of the slave and of
   the CSR block is written with a random value, and a pattern from the
   table below is written over some of them.
2. Both resets stay low for 64 to 70 fabric cycles, chosen at random. At the
   end neither half of the bridge may be in PHASE_RELEASE.
3. The first reset rises 200 ps after a fabric edge and the second 0 to 40
   fabric cycles later. HRESETn always changes 200 ps after a fabric edge,
   and a ``core_rst_n`` released second rises at a random point of its
   fabric cycle.
4. Six pipelined transfers follow: reads of ID, EPSILON and STATUS, a write
   to a random TABLE lane, its read-back and a second read of ID. Each must
   end OKAY within 400 fabric cycles with ``0x52560108``, ``0x00003728``, 0,
   the written value and ``0x52560108``.

Every spacing is run in three cases, which differ in the release order and
in the fabric edge that takes the first address phase. They are listed
below.

============================== ====================== ==========================================================
Case                           Released first         First address phase
============================== ====================== ==========================================================
HRESETn first                  ``ahb_hresetn``        first edge at least 8 fabric periods after ``core_rst_n``
                                                      rises
core_rst_n first               ``core_rst_n``         as above, and never before the first cycle with HRESETn
                                                      high
core_rst_n first, late start   ``core_rst_n``         first edge at least 8 fabric periods after HRESETn rises
============================== ====================== ==========================================================

The pattern follows the round and the spacing, so every case and spacing
meets each pattern equally often. The patterns are listed below.

======= ============================ ========================================================================
Pattern Name                         Fields written over the random state
======= ============================ ========================================================================
0       random                       none
1       core release                 core half in PHASE_RELEASE with ``acknowledge`` high, fabric half in
                                     any other phase code
2       fabric release               fabric half in PHASE_RELEASE, core half in any other phase code
3       both release                 both halves in PHASE_RELEASE, ``acknowledge`` high
4       core own episode             core half in PHASE_RESET of its own episode with its line high and the
                                     fabric line not seen, fabric half in PHASE_RELEASE
5       fabric own episode           fabric half in PHASE_RESET of its own episode with its line high and the
                                     core line not seen, core half in PHASE_RELEASE
6       watchdogs near 31            both release counters at 29 to 31
7       core release, lines settled  pattern 1 with the fabric half in PHASE_RESET, its line high, and every
                                     synchronizer stage equal to its line
======= ============================ ========================================================================

The testbench prints the failed power-ups per case and spacing and per
pattern, and the first 20 failures (``+details``) with the written state and
the transfers that failed. It ends with ``PASS`` only when no transfer
failed and no half stayed in PHASE_RELEASE, and a watchdog on simulated time
stops a run that hangs. ``ROUNDS`` sets the rounds of the two Verilator runs,
400 by default, and one round is one power-up for every case and spacing, so
a run of 400 rounds holds 49,200 power-ups. The Icarus run takes 4 rounds.
``BRIDGE`` names a bridge source to build in place of
``rtl/vpu_cdc_bridge.sv``.

At commit ee7076c, whose RTL is that of commit c39f44f,
``tests/unit/run_power_up.sh`` passed with the figures below in 89 s of wall
time, builds included.

============== =========== ================== ========== ====================
Simulator      Fabric      Power-ups          Failed     Halves left in
               period (ps)                    transfers  PHASE_RELEASE
============== =========== ================== ========== ====================
Verilator      2,500       49,200             0          0
Verilator      2,667       49,200             0          0
Icarus         2,500       492                0          0
============== =========== ================== ========== ====================

Built with the bridge of commit b20cb49 (``BRIDGE``), the same testbench
failed in 413 of the 16,400 power-ups with HRESETn first at 2,500 ps, all at
spacings of 1 to 7 fabric cycles, and in 361 at 2,667 ps, at spacings of 1
to 6. No transfer failed in the other two cases, and a half stayed in
PHASE_RELEASE in about 9,000 power-ups of each run.

The synchronizer stages start at random but resolve cleanly once the
resets are applied, and ``fabric_clk`` never stops. Memory grants come at
once. The stretched cycles at 2,667 ps last 2,717 ps, slightly longer than
the 375 MHz floor of the vector unit specification, section 6.1.
