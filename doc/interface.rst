..
   ---------------------------------------------------------------------------
   interface.rst    Roraima-VPU ports, formats and registers
   ---------------------------------------------------------------------------

============================
Roraima-VPU interface
============================

1 Overview
==========

This document gives what is seen at the ports and registers of
``roraima_vpu``. The arithmetic of each operation is given in the Roraima-VPU
vector unit specification, section 2, and the order of work in its section 4.

2 Ports
=======

Every port is sampled and driven on the rising edge of its clock. A valid/ready
transfer takes place in a cycle in which both are high. A source must hold
valid and data until the transfer, and the unit does the same on its outputs.

The ports are listed below.

================== ===== ====== ======= ===============================================
Port               Dir   Width  Clock   Function
================== ===== ====== ======= ===============================================
core_clk           in    1              core clock, 1.0 GHz
core_rst_n         in    1      async   core reset, active low
fabric_clk         in    1              AHB-Lite clock (HCLK), 400 MHz
in_valid           in    1      core    data in valid
in_ready           out   1      core    data in ready
in_data            in    128    core    eight BF16 elements, element ``i`` in bits ``16i+15:16i``
out_valid          out   1      core    data out valid
out_ready          in    1      core    data out ready
out_data           out   128    core    eight BF16 results, same layout
scal_valid         out   1      core    scalar out valid
scal_ready         in    1      core    scalar out ready
scal_data          out   32     core    one scalar record
desc_valid         in    1      core    descriptor valid
desc_ready         out   1      core    descriptor ready
desc_data          in    64     core    one descriptor
ahb_hresetn        in    1      fabric  HRESETn, synchronous
ahb_hsel           in    1      fabric  HSELx
ahb_haddr          in    16     fabric  HADDR
ahb_htrans         in    2      fabric  HTRANS
ahb_hwrite         in    1      fabric  HWRITE
ahb_hsize          in    3      fabric  HSIZE
ahb_hwdata         in    32     fabric  HWDATA
ahb_hready         in    1      fabric  HREADY
ahb_hreadyout      out   1      fabric  HREADYOUT
ahb_hresp          out   1      fabric  HRESP
ahb_hrdata         out   32     fabric  HRDATA
scan_en            in    1      both    scan shift enable
scan_in            in    16     both    chain inputs, chain 15 on ``fabric_clk``
scan_out           out   16     both    chain outputs
================== ===== ====== ======= ===============================================

Data in carries only the beats of streamed descriptors, in descriptor order.
``in_ready`` is low while no descriptor that takes beats is started. Data out
carries the result beats in descriptor order. RMSNORM, ROPE and SOFTMAX give one
output beat for each input beat. LOAD_GAIN gives none.

3 Descriptors
=============

A descriptor is one 64-bit word. The fields are given below. Bits that an
opcode does not use are ignored.

========== ======= =====================================================================
Bits       Field   Use
========== ======= =====================================================================
3:0        OPCODE  1 RMSNORM, 2 LOAD_GAIN, 3 ROPE, 4 SOFTMAX, 5 ROPE_ADVANCE, 6 SOFTMAX_FINAL
16:4       LENGTH  elements (RMSNORM, LOAD_GAIN, ROPE, SOFTMAX)
23:20      SLOT    table slot (ROPE, ROPE_ADVANCE)
31:24      ENTRY   statistics entry (SOFTMAX), first entry (SOFTMAX_FINAL)
32         NEW     NEW_SPLIT: the first group starts a new split (SOFTMAX)
35:32      COUNT   number of splits minus one (SOFTMAX_FINAL)
63:32      INVLEN  ``round(2^32 / LENGTH)``, unsigned (RMSNORM)
========== ======= =====================================================================

A descriptor is bad, and follows the vector unit specification, section 1.1,
in these cases.

============== ==================================================================
Opcode         Bad when
============== ==================================================================
0, 7 to 15     always
RMSNORM        LENGTH is 0, above 4,096 or not a multiple of 8
LOAD_GAIN      LENGTH is 0, above 4,096 or not a multiple of 8
ROPE           LENGTH is 0, above 128 or odd
SOFTMAX        LENGTH is 0 or above 4,096
ROPE_ADVANCE   never
SOFTMAX_FINAL  ENTRY + COUNT + 1 is above 256
============== ==================================================================

A streamed descriptor of ``n`` elements takes ``ceil(n / 8)`` beats. In the
last beat of a ROPE or SOFTMAX, the elements past ``n`` are ignored and give
``0x0000``.

4 Scalar records
================

Scalar out carries one 32-bit record per transfer. Bits 31:28 give its type.

====== ======== =============== ==================================================
Type   Name     Bits 27:16      Bits 15:0
====== ======== =============== ==================================================
1      RESCALE  group ``k``     rise of the running maximum at group ``k``, saturated to 65,535
2      END      group count     final running maximum, signed
3      SHIFT    split ``j``     ``h_j``, saturated to 65,535
4      RECIP    split count     BF16 reciprocal of the combined denominator
====== ======== =============== ==================================================

Group ``k`` counts from 0 within the descriptor, and the END group count is
``ceil(n / 8)`` of that descriptor. Split ``j`` counts from 0 in entry order
(entry ``ENTRY + j``), and the RECIP split count is ``COUNT + 1``.

A SOFTMAX gives a RESCALE record for each group that raises the running
maximum, in group order, and then one END record. Data beat ``k`` is offered
only after the RESCALE record of group ``k`` has been accepted. A RESCALE
record can be accepted before beats ``0`` to ``k - 1`` have been taken, so
the sink places each record by its group index. A SOFTMAX_FINAL gives ``COUNT + 1`` SHIFT records and one RECIP
record. Records of different descriptors are in descriptor order.

5 Registers
===========

The AHB-Lite slave takes 32-bit transfers only (HSIZE = 2) at word-aligned
addresses. Any other size, an unaligned or unmapped address, a write to a
read-only register, or a refused gain write, ends with a two-cycle ERROR
response. Size and alignment are checked in the fabric domain, and the other
ERROR cases in the core domain. IDLE and BUSY transfers get a zero-wait OKAY
response. Every other transfer waits for the core domain, with the data phase
lengths below at 1.0 GHz and 400 MHz. Synchronizers that resolve late add up
to 3 cycles to a transfer, or up to 4 to the first transfer after a fabric
reset. A transfer whose address phase is in the last data-phase cycle of the
transfer before takes up to 1 cycle more.

=========================================== ===================
Transfer                                    Data phase (cycles)
=========================================== ===================
register read or write                      7
memory read                                 8 to 9
memory write (read, merge, write)           9
ERROR decided in the core domain            8
size or alignment ERROR                     2
ERROR while the core domain is in reset     4 at most
first transfer after a fabric reset         up to 5 more than above
STATS access while SOFTMAX descriptors run  up to 11 more than above
=========================================== ===================

A STATS access waits for the statistics write-backs and finishes of running
SOFTMAX descriptors, for at most 26 ``core_clk`` cycles (Roraima-VPU vector
unit specification, section 5), which adds at most 11 cycles to its data phase
at 1.0 GHz and 400 MHz.

The address map is given below.

================= ========= =========================================================
Address           Name      Contents
================= ========= =========================================================
0x0000            ID        read only, ``0x52560108``
0x0004            STATUS    read only: bit 0 BUSY, 1 from a descriptor's acceptance until its last beat and record have been taken and its write-backs are done
0x0008            FLAGS     bit 0 BAD_DESC, bit 1 DENOM_SAT, bit 2 GAIN_REFUSED; a write of 1 clears
0x000C            BADCOUNT  bad descriptors since reset, 16 bits, saturating; any write clears
0x0010            EPSILON   bits 15:0, BF16, reset value ``0x3728``
0x1000 - 0x1FFF   TABLE     cos/sin table, 256 words of 128 bits
0x2000 - 0x23FF   STATE     recurrence store, 128 words of 64 bits
0x3000 - 0x37FF   STATS     statistics store, 256 words of 64 bits
0x8000 - 0x9FFF   GAIN      gain store, 512 words of 128 bits
================= ========= =========================================================

Register bits that are not listed read as zero and ignore writes. Within a
memory window, the byte offset ``a`` from the window base reaches bits ``32k+31:32k`` of word
``a / W``, where ``W`` is the word size in bytes and ``k = (a mod W) / 4``. The
words hold the following.

- TABLE word ``16t + u`` holds frequencies ``4u`` to ``4u + 3`` of slot ``t``.
  Frequency ``4u + q`` has its BF16 cosine in bits ``32q+15:32q`` and its sine
  in bits ``32q+31:32q+16``.
- STATE word ``2j`` holds the state of frequency ``j``, cosine in bits 31:0
  and sine in bits 63:32, and word ``2j + 1`` its step in the same layout, all
  signed Q1.30.
- STATS word ``e`` holds ``A`` in bits 31:0 and ``Ms`` in bits 47:32. Bits
  63:48 read as written, and a SOFTMAX write-back writes them as zero.
- GAIN word ``b`` holds gains ``8b`` to ``8b + 7``, element layout as data in.

The memories are not reset. STATE must be written before the first
ROPE_ADVANCE, and a TABLE slot must be written by AHB-Lite or by ROPE_ADVANCE
before a ROPE uses it.

6 Concurrent requests
=====================

Where two requests meet on one address or resource, the outcome is as follows.

======================================================= ==========================================================
Case                                                    Outcome
======================================================= ==========================================================
AHB-Lite write to GAIN, RMSNORM or LOAD_GAIN pending    ERROR, no effect, GAIN_REFUSED set, from the acceptance of
                                                        the descriptor until the RMSNORM's pass 2 has read its
                                                        last gain word or the LOAD_GAIN has written its last word
AHB-Lite read of GAIN during RMSNORM                    returns the stored word; pass 2 waits one cycle
AHB-Lite read of GAIN during LOAD_GAIN                  returns the old or the new word (order free)
AHB-Lite access to a TABLE, STATE or STATS word in use  lands between two accesses of the operation, which sees
                                                        either value (order free). This covers a queued operation,
                                                        because operations read these words when they run, not
                                                        when they are accepted.
AHB-Lite write merge against LOAD_GAIN                  cannot occur, the write is refused
Two SOFTMAX on one entry                                the later one waits for the earlier write-back
SOFTMAX_FINAL and SOFTMAX on its entries                earlier SOFTMAX included, later ones excluded
ROPE and ROPE_ADVANCE on one slot                       descriptor order
LOAD_GAIN and RMSNORM                                   descriptor order
FLAGS set by the core in the cycle of a clearing write  the flag stays set
BADCOUNT increment in the cycle of a write              the count is cleared, the increment is lost
EPSILON written while an RMSNORM is queued or running   the row uses either value (order free)
======================================================= ==========================================================
