##########################
Bakewell-VPU Specification
##########################

=========
1  Design
=========

Bakewell-VPU is a four-lane mixed-precision vector unit for one core of a
server processor, which carries one unit in each of its 48 cores. It is built in
ASAP7 and closes at 900 MHz (1.111 ns) at the slow corner (SS, 0.63 V, 100 C).
The unit holds 32 vector registers of 2,048 bits. Elements are 16 bits wide
(FP16, BF16) or 32 bits wide (FP32).

The design has two levels. The top level ``vpu_top`` holds dispatch and issue,
the chaining scoreboard with the width tags, the load and store data queues,
the slide network, the completion stage, the register port and the interface
to the droop and thermal sensor. The lane ``vpu_lane`` is a hardened partition
placed four times (``u_lane0`` to ``u_lane3``, lane 0 at the west). Each lane
holds a 512-bit slice of each register, an FMA and a repack unit. The sensor
``droop_thermal_sensor`` (instance ``u_sensor``) is a black box whose views are
written from the figures in section 8.

The planned size is given in the following table. Cell counts are as placed,
with scan flops, clock gates, the clock tree and the SRAM hold buffers.

=====================  ==============  ================================================
Level                  Cells           Macros
=====================  ==============  ================================================
``vpu_lane``, each     24,000          4 ``fakeregfile_64x64`` (64 x 64 1R1W, bit mask)
``vpu_top``, own       15,000          8 ``fakeregfile_128x64`` (128 x 64 1R1W)
Block                  111,000         24
=====================  ==============  ================================================

The operand-queue depth ``OQ_DEPTH`` is the parameter that moves the lane size
most. It was planned at 4 with 2 to 8 accepted, and is set to 2 because the
read-to-write bound leaves no use for a third entry (section 6.6). If the lane
then lands under its estimate, the planned size is corrected from the first
trial placement. No entries are added to reach a count.

The sizes as built (run release_580ccfd, cells without taps) correct the
estimates: each ``vpu_lane`` has 18,380 cells (14,411 at synthesis), 23%
under its estimate, with ``OQ_DEPTH`` at 2; the top's own logic has 33,823
(21,157 at synthesis), more than twice its estimate, because the
scoreboard, the slide engine and the load and store engines are larger
than planned and the top's hold repair added its buffers; the block
has 107,343. The design is left as it is.

The unit executes the operation classes given in the following table.

=============  ========================================================  =================================
Class          Operations                                                Lane resources
=============  ========================================================  =================================
FMA            multiply-add, multiply-subtract, multiply and add in      FMA, operand queues A, B, C
               FP32, FP16 and BF16, vector-vector or vector-scalar
Widening FMA   BF16 x BF16 + FP32 into an FP32 register pair             FMA, operand queues A, B, C
Load           unit-stride, element width 16 or 32                       bank writes
Store          unit-stride                                               bank reads
Slide          slide up or down by a scalar element count                repack unit, slide network
Move           element 0 of a register to the completion data            bank read
Repack         inserted by the top, never dispatched                     repack unit, slide network
=============  ========================================================  =================================

A full-register FP32 FMA issues in 16 cycles. On chained widening FMAs with a
2,048-bit load every fourth operation, each lane delivers an FMA result in at
least 90% of cycles.

=======================================
2  Register File, Layout and Width Tags
=======================================

2.1  Layout
-----------

A register's value is its 2,048-bit memory image. Element i at width W is bits
W*i+W-1 to W*i of the image. Element i lives in lane i mod 4 as lane element
j = i div 4. Lane element j is in lane word k = j div (64/W), at position
p = j mod (64/W), which is bits W*p+W-1 to W*p of the word. Word k of the four
lanes together forms a beat of 256 bits that always holds bytes 32k to 32k+31
of the image, at either width. Only the order of bytes inside a beat depends on
the width. Because a widening result keeps the lane of its source element, no
widening operation moves data between lanes.

The placement of elements in lane l is given in the following table.

=====  =========================  ===================================
Width  Positions per word         Elements in word k of lane l
=====  =========================  ===================================
32     2                          8k + l (p = 0), 8k + 4 + l (p = 1)
16     4                          16k + 4p + l, p = 0 to 3
=====  =========================  ===================================

Each lane holds its slice of all 32 registers in four banks of 64 words. Word k
of register r is in bank (r + k) mod 4 at row 2r + (k div 4). Consecutive words
of one register are in different banks, and word 0 of neighbouring registers
is in different banks. Each row of a bank holds one word of one register.

2.2  Width Tags and Repacks
---------------------------

The top keeps one stored-width tag (16 or 32) per register. Tags reset to 32.
The following rules keep one layout per register.

- A read at a width other than the tag (an FMA source, or the source of a
  slide) is preceded by a repack of that register to the reader's width.
- A write that does not cover the whole register (vl < VLMAX, a slide up with a
  nonzero offset, or a widening FMA that covers part of vd or vd+1) at a width
  other than the tag is preceded by a repack of the destination.
- A write sets the destination's tag to the width it was written at.
- Stores and moves never need a repack. A store restores memory order from the
  tag that the register holds when the store issues, and a move reads element
  0 in the stored layout.

A repack reads the eight words of the slice in all four lanes, permutes each beat
in the slide network from the old layout to the new one, and writes the words
back. The tag takes the new width when the repack issues. The issue stage
checks, in order, vs1, vs2, vs3, vs3+1, vd and vd+1, and inserts a repack for
the first register that needs one until none does. No legal operation uses one
register at two widths (section 3.3), so an operation gets at most six repacks.

=====================
3  Operation Encoding
=====================

3.1  Fields
-----------

The dispatch link carries a 96-bit operation (``disp_op``) and a 64-bit scalar
(``disp_scalar``). The fields of ``disp_op`` are given in the following table.

=========  ===========  ======================================================================
Bits       Field        Meaning
=========  ===========  ======================================================================
3:0        opcode       0 FMADD, 1 FMSUB, 2 FMUL, 3 FADD, 4 FWMACC, 8 LOAD, 9 STORE,
                        10 SLIDEUP, 11 SLIDEDOWN, 12 MVTOS, others illegal
5:4        fmt          0 FP32, 1 FP16, 2 BF16, 3 illegal (W = 32 for FP32, 16 otherwise)
8:6        rm           0 RNE, 1 RTZ, 2 RDN, 3 RUP, 4 RMM, 5 to 7 illegal for opcodes 0 to 4
9          scalar_sel   for the FMA class, the b operand (c for FADD) is the scalar
14:10      vd           destination
19:15      vs1          source 1 (the source of STORE, SLIDEUP, SLIDEDOWN and MVTOS)
24:20      vs2          source 2
29:25      vs3          source 3 (addend, or the accumulator pair of FWMACC)
37:30      vl           vector length in elements (BF16 source elements for FWMACC)
45:38      tag          returned on ``cmp_tag``
95:46      reserved     ignored
=========  ===========  ======================================================================

VLMAX is 2048 / W, that is 64 at W = 32 and 128 at W = 16. FWMACC has a VLMAX
of 128. The scalar operand is the low W bits of ``disp_scalar`` (the low 16 bits
for FWMACC). A slide offset is min(``disp_scalar``, VLMAX), read as an unsigned
64-bit number.

3.2  Operand Roles
------------------

The FMA class computes a x b + c with the operands given in the following
table.

========  ======  ===============  ===============  ========================================
Opcode    a       b                c                Result
========  ======  ===============  ===============  ========================================
FMADD     vs1     vs2 or scalar    vs3              a*b + c
FMSUB     vs1     vs2 or scalar    vs3              a*b - c
FMUL      vs1     vs2 or scalar    not read         a*b
FADD      vs1     +1.0             vs2 or scalar    a + c
FWMACC    vs1     vs2 or scalar    pair vs3, vs3+1  pair vd, vd+1 = a*b + c, FP32
========  ======  ===============  ===============  ========================================

3.3  Illegal Operations
-----------------------

An illegal operation changes no register, moves no beat, and gets one
completion with ``cmp_flags`` = 10000 (binary) and ``cmp_data`` = 0. The
following operations are illegal.

- An undefined opcode, fmt = 3, or rm above 4 on opcodes 0 to 4.
- vl above VLMAX, on any opcode except MVTOS.
- FWMACC with fmt other than BF16, an odd vd or vs3, or vs1 or vs2 in
  {vd, vd+1, vs3, vs3+1}. The vs2 field is checked even when the scalar replaces
  it.
- SLIDEUP with vd equal to vs1.

The FWMACC rule keeps each register at one width inside an operation. A
source inside the destination or accumulator pair would need the register at
16 and 32 bits at once, and no sequence of repacks could satisfy both.

3.4  Semantics
--------------

The operations behave as follows at width W.

- FMA class: for i < vl, vd[i] = op(a[i], b[i], c[i]). Elements at or past vl
  are unchanged.
- FWMACC: for i < vl, element i mod 64 of register vd + (i div 64) at FP32
  becomes a[i]*b[i] + c[i], where c[i] is element i mod 64 of register
  vs3 + (i div 64) at FP32. Each product and sum is rounded once, to FP32.
- LOAD: takes ceil(vl*W/256) beats from the load stream in order. Element 0 is
  at the low end of the first beat. Bytes past vl in the last beat are dropped,
  and elements at or past vl are unchanged.
- STORE: sends ceil(vl*W/256) beats of the memory image of vs1 in order. Bytes
  at or past byte vl*W/8 are sent as zero.
- SLIDEDOWN: for i < vl, vd[i] = vs1[i + off] when i + off < VLMAX, else 0.
- SLIDEUP: for off <= i < vl, vd[i] = vs1[i - off]. Other elements are
  unchanged.
- MVTOS: ``cmp_data`` is element 0 of vs1 at width W, zero-extended. vl is
  ignored.
- vl = 0 changes no register and moves no beat.

Each dispatched operation gets one completion, in dispatch order, with its
tag. The flags are the OR over the elements below vl of the floating-point
exception flags for the FMA class, and 0 for the other classes.

=================
4  Floating Point
=================

Results are bit-exact against the following rules. The formats are FP32 (8
exponent bits, 23 fraction bits, bias 127), FP16 (5, 10, bias 15) and BF16 (8,
7, bias 127). The flags are NV, OF, UF and NX.

- Subnormal inputs are read as zero of the same sign, with no flag.
- The exact value of a*b + c is rounded once to the destination precision (24,
  11 or 8 significant bits) by rm, with an unbounded exponent.
- A nonzero exact result whose rounded magnitude is below 2^emin (2^-126 for
  FP32 and BF16, 2^-14 for FP16) becomes a zero of the result's sign, with UF
  and NX.
- A rounded magnitude at or above 2^(emax+1) raises OF and NX. The result is
  infinity for RNE and RMM, the largest finite number for RTZ, +max or -infinity
  for RDN, and +infinity or -max for RUP, by the result's sign.
- NX is raised when the rounded result differs from the exact one.
- A NaN result is always the canonical quiet NaN with sign 0 (FP32 7FC00000, FP16
  7E00, BF16 7FC0, in hexadecimal). NV is raised for a signalling NaN input, for
  infinity times zero whatever c is, and for an infinite product added to an
  infinity of the other sign. A quiet NaN input gives the canonical NaN without
  NV.
- An infinite product or an infinite c gives that infinity with no flag,
  unless NV applies.
- An exact zero sum is +0, or -0 under RDN. When a*b and c are both zeros of
  one sign, that sign is kept in all modes.
- FMUL returns a*b rounded, so a zero product keeps its sign in all modes
  (+0 x 3 is +0 under RDN). FADD uses b = +1.0.
- RMM rounds to nearest with ties away from zero.

============
5  Top Level
============

5.1  Pipeline
-------------

The top's datapath has the stages given in the following table.

==================  ====================================================================
Stage               Function
==================  ====================================================================
Dispatch            registers the link into a queue of four entries and decodes the head
Issue               checks the scoreboard and width tags, inserts repacks, starts an
                    engine or broadcasts an FMA operation through registered fan-out
Scoreboard          keeps the progress of the operations in flight and sends each
                    engine and the lanes the number of words they may access
Load path           ``ld_data`` port register, load queue (four 128 x 64 SRAMs as one
                    256-bit FIFO of 128 beats), load engine with the layout permute
Store path          store engine with the memory-order permute, store queue (four SRAMs),
                    ``st_data`` port register
Slide network       takes 64 bits from each lane's repack unit and returns 64 bits to
                    each, with one beat of history for offsets that cross a beat
Completion          eight-entry queue in dispatch order, merges the lanes' FMA reports
Register port       request/acknowledge port on ``reg_clk``, control and status registers
Sensor interface    capture flops, alarm flop, stop broadcast
==================  ====================================================================

The dispatch queue feeds a head register that holds the operation at issue,
so up to five operations wait ahead of issue.

The engines are one load engine, one store engine and one slide engine, which
also performs repacks and moves. Each takes one operation at a time. Issue is
in order. An operation issues when its unit can take it and the completion
queue has a free entry, and its word-level dependencies are then enforced
through the limits of section 5.2, so it can issue before its sources are
written. The issue
stage tracks up to four FMA operations, of which at most two have not launched
all their groups. A second move waits until the first has completed, because
its data is held in one register of the completion stage.

5.2  Progress and Ordering
--------------------------

All units read and write the words of a register in increasing order, so
progress is a count n meaning that words 0 to n-1 are done. The words that
each class touches are given in the following table.

=============  ==========================================  ======================================
Class          Reads                                       Writes
=============  ==========================================  ======================================
Load           none                                        vd words 0 to B-1, B = ceil(vl*W/256)
Store          vs1 words 0 to B-1                          none
Slide          vs1 words 0 to 7 (unused ones dropped)      vd words 0 to B-1
Move           vs1 word 0                                  none
Repack         word k, before its write                    word k, k = 0 to 7
FMA            group g reads source word g                 group g writes vd word g
FWMACC         group g reads vs1 and vs2 word g and pair   group g writes pair words 2g and 2g+1
               words 2g and 2g+1 of vs3
=============  ==========================================  ======================================

Pair word m of a pair based at register r is word m mod 8 of register
r + (m div 8). A read is done when its address is presented to the bank, and a
write when its data is presented to the bank's write port. For two operations
that access one register, the scoreboard applies three rules, where older means
earlier in dispatch order.

- A read of word k waits until every older writer has written word k.
- A write of word k waits until every older reader has read word k.
- A write of word k waits until every older writer has written word k.

The rules hold for all classes, repacks included. An FMA applies them per
group before operand fetch. Group g is launched only when its source words have
been written by all older writers and its result words have been read by all
older readers and written by all older writers. The wait therefore falls ahead
of the 10-cycle path of section 6.5, and nothing waits inside it. A dependent
read is always presented in a later cycle than the write it waits for, because
a bank read in the cycle of a write to the same row returns the old word.

Load, store, slide, repack and move progress comes from lane 0's reports
(``ld_done``, ``st_valid``, ``sl_rd_valid``, ``sl_wr_done``), and FMA progress
from ``cmp_group``, ``cmp_write`` and ``cmp_valid``. The lanes run in lockstep.
Each lane receives each operation, load word, slide word and stop in the same
cycle, and bank mapping, conflicts and arbitration are identical in all four,
so lane 0 speaks for all of them. The scoreboard turns the progress into
limits (``op_limit0``, ``op_limit1`` and the engines' word limits) that count
the words an access may reach.

5.3  Completion
---------------

The completion stage allocates an entry in dispatch order for each dispatched
operation and none for a repack. Illegal and vl = 0 operations are complete at
allocation. An FMA completes with lane 0's ``cmp_valid``, carrying the OR of
the four lanes' flags. The other classes complete when their engine finishes.
The stage drives one completion per cycle at most. It compares the four lanes'
reports in each cycle outside a stop, and a difference sets the mismatch bit
of ``ERROR_STATUS``.

5.4  Droop Stop in the Top
--------------------------

The signal ``stop_top`` is asserted in exactly the cycles in which the lanes'
registered stop is asserted (section 8.2). While it is asserted, the top
registers that exchange data with the lanes hold. They are the issue stage, the
scoreboard, the FMA operation fan-out, the load engine and the pop side of the
load queue, the store engine and the push side of the store queue, the slide
engine, the lane report captures and the completion stage. The dispatch queue,
the load queue's push side, the store queue's pop side, the register port and
the sensor interface keep running. A report that a stopped lane holds on its
output flop is therefore taken once, and the relative timing that the
scoreboard relies on holds across a stop.

=======
6  Lane
=======

6.1  Units
----------

A lane contains the units given in the following table.

======================  ======================================================================
Unit                    Function
======================  ======================================================================
Pin registers           register the inputs next to their pins and drive the outputs from flops
Sequencer               launches FMA groups, generates word addresses, element counts and masks
Bank read arbiter       one read port per bank for FMA operands, slide and move reads, store reads
Operand queues A, B, C  ``OQ_DEPTH`` words of 64 bits each
FMA                     four stages, one FP32, two FP16 or BF16, or one widening BF16 per cycle
Result collector        packs results into 64-bit words with a write mask, makes the reports
Bank write arbiter      one write port per bank, grant and mask computed and registered in one cycle
Request buffers         two entries each for load writes, store reads, slide reads, slide writes
Repack unit             the lane's end of the slide network
======================  ======================================================================

6.2  Ports
----------

Lane inputs other than ``clk`` and ``scan_en`` are registered next to their
pins, and outputs are driven by flops. All lanes receive the same values in the
same cycle except ``op_lane``. The ports are given in the following table.

==================================  ===  =====  ==================================================================
Port                                Dir  Width  Meaning
==================================  ===  =====  ==================================================================
``clk``                             in   1
``rst_n``                           in   1      synchronous reset, registered at the pin
``droop_stop``                      in   1      registered at the pin as the lane's stop
``scan_en``                         in   1      unregistered, to the scan enables and clock-gate test enables
``scan_in``                         in   4      four chains
``scan_out``                        out  4      tied to 0 in the RTL, stitched by the flow
``op_lane``                         in   2      lane index, tied at the top
``op_valid``                        in   1      one FMA-class operation
``op_seq``                          in   1      parity of the operation's sequence number
``op_kind``                         in   3      0 FMADD, 1 FMSUB, 2 FMUL, 3 FADD, 4 FWMACC
``op_fmt``                          in   2      as in section 3.1
``op_rm``                           in   3      as in section 3.1
``op_vd``                           in   5      destination
``op_vs1``, ``op_vs2``, ``op_vs3``  in   5      sources
``op_scalar_sel``                   in   1      scalar select
``op_scalar``                       in   32     low 32 bits of the scalar
``op_vl``                           in   8      1 to 128 (the top sends no vl = 0 or illegal operation)
``op_limit0``, ``op_limit1``        in   4      groups that the operation of parity 0 or 1 may launch
``ld_valid``                        in   1      one load word write
``ld_vd``                           in   5
``ld_word``                         in   3
``ld_width``                        in   1      0 for W = 16, 1 for W = 32
``ld_mask``                         in   4      element mask at that width (W = 32 uses bits 1:0)
``ld_data``                         in   64     in lane layout
``ld_done``                         out  1      pulse when a load write is presented to its bank
``st_req``                          in   1      one store read
``st_vs``                           in   5
``st_word``                         in   3
``st_valid``                        out  1      read data returned, in request order
``st_data``                         out  64
``sl_rd_req``                       in   1      one slide, repack or move read
``sl_rd_vs``                        in   5
``sl_rd_word``                      in   3
``sl_rd_valid``                     out  1      read data returned, in request order
``sl_rd_data``                      out  64
``sl_wr_valid``                     in   1      one slide or repack word write
``sl_wr_vd``                        in   5
``sl_wr_word``                      in   3
``sl_wr_width``                     in   1      0 for W = 16, 1 for W = 32
``sl_wr_mask``                      in   4      element mask at that width
``sl_wr_data``                      in   64     in lane layout
``sl_wr_done``                      out  1      pulse when the write is presented to its bank
``cmp_group``                       out  1      pulse when an FMA group's last operand read is presented
``cmp_write``                       out  1      pulse when an FMA result word write is presented
``cmp_valid``                       out  1      pulse when an FMA operation's last word write is presented
``cmp_flags``                       out  4      {NV, OF, UF, NX} of the operation in this lane, with ``cmp_valid``
``cmp_result``                      out  1      the FMA's last stage delivers a valid result
==================================  ===  =====  ==================================================================

The top keeps the lane within its buffers. At most two load words, two store
reads, two slide reads and two slide writes are outstanding at a time, and at
most two FMA operations in a lane have not launched all their groups, and a
new FMA operation reaches the lane's pins no earlier than two cycles after the
``cmp_group`` of the last group of the previous operation with the same
``op_seq``. A request waits in the lane on another class only through bank
arbitration.

6.3  Bank Arbitration
---------------------

Each bank has one read port and one write port. Reads are granted in the order
FMA operands (up to two per cycle, in distinct banks, by template), slide reads,
store reads. Writes are granted in the order FMA, slide and repack, load. A
request that loses waits in its two-entry buffer. The FMA never waits, because
its reads follow a fixed template and its writes have the highest priority.
The grant and mask are computed and registered in one cycle, and the write
port is driven from the registered grant, mask and address. FMA write data
comes from the FMA output register and the collector.

6.4  FMA Groups and Templates
-----------------------------

An FMA operation covers S = ceil(vl/4) element slots in each lane. Slot j is
valid in lane l when 4j + l < vl. A group holds the slots of one source word,
2 for FP32 and 4 for FP16, BF16 and FWMACC, so an operation has
G = ceil(S / slots per group) groups (1 to 8). Operands that the operation does
not use (b under scalar_sel or FADD, c for FMUL) are not read.

A group is launched in cycle L and follows one of the templates given in the
following table. Issue is the cycle of FMA stage 1.

========  ==========================  ================================  =============
Template  Used for                    Reads                             Issue
========  ==========================  ================================  =============
W         FWMACC                      C(2g) at L, A(g) at L+1, B(g) at  L+4 to L+7
                                      L+2, C(2g+1) at L+3
N2        FP32, FP16, BF16            at L and L+1, at most two per     L+3, L+4
                                      cycle in distinct banks
N3        FP32, FP16, BF16 with all   A at L, B at L+1, C at L+2        L+4, L+5
          three reads in one bank
========  ==========================  ================================  =============

W issues one element per cycle (positions 0 to 3). N2 and N3 issue one FP32
element or two 16-bit elements per cycle. The bank offsets of A, B and C differ
by constants over the operation, so the template is fixed per operation. Group
g of the active operation may launch in cycle L when its op_limit exceeds g,
the previous group's reads have ended, and its issue window starts after the
previous group's last issue cycle. Consecutive groups therefore launch at
least 4 cycles apart under W, 2 under N2 and 3 under N3. A full-register FP32 FMA has
8 groups of 2 issue cycles, which gives 16 issue cycles.

6.5  Read-to-Write Bound
------------------------

The scoreboard times chained FMAs on the assumption that a bank read of an FMA
operand word reaches the bank write port within 10 cycles. The count runs from
the cycle in which the read address is presented to the bank to the cycle in
which the write data and enable of the last result that depends on that word
are presented to the write port. Cycles with the stop asserted are not counted.
The FMA has exactly four stages. An element issued in cycle u is in the FMA
output register at the end of cycle u+3, and the write of the word whose last
element issued in u is presented in cycle u+4.

The latency of each operand word follows from the templates, as given in the
following table.

========  ==========  =====  ===============================  ======  ========
Template  Word        Read   Last dependent issue             Write   Latency
========  ==========  =====  ===============================  ======  ========
W         C(2g)       L      L+5 (result word 2g)             L+9     9
W         A(g)        L+1    L+7 (result word 2g+1)           L+11    10
W         B(g)        L+2    L+7                              L+11    9
W         C(2g+1)     L+3    L+7                              L+11    8
N2        first read  L      L+4                              L+8     8
N2        second      L+1    L+4                              L+8     7
N3        A           L      L+5                              L+9     9
N3        B           L+1    L+5                              L+9     8
N3        C           L+2    L+5                              L+9     7
========  ==========  =====  ===============================  ======  ========

The A word of template W sets the bound. It feeds four issue cycles, so with
an FMA of n stages its latency is 6 + n cycles, and four stages is the most
that the bound allows.

6.6  Operand Queue Depth
------------------------

A word enters its queue in the cycle after its read and leaves after its last
issue cycle. Under W, A(g) is held from L+2 to L+7, and A(g+1), launched at
L+4, enters at L+6, so the queue holds two words for two cycles. A(g+2) is read
at L+9, after A(g) has left. N2 and N3 behave alike with two words at most.
A third entry could only be filled by fetching a whole group ahead of the
template. Under W and N3 that puts the word at 12 or more cycles, past the
bound. Under N2 it lands exactly at the bound but gains nothing, because FMA
reads have the highest priority and never wait. ``OQ_DEPTH`` is therefore 2.

6.7  Droop Stop in the Lane
---------------------------

The pin flop of ``droop_stop`` gives the lane's stop. While it is asserted,
all lane registers hold (sequencer, queues, FMA pipeline, collector,
arbiters, buffers, read engines, input and output flops), and the banks' read
and write enables are gated off. Only the pin flops of ``droop_stop`` and
``rst_n`` keep running, and a reset overrides the stop.

=================================
7  Clocks, Resets, Modes and Scan
=================================

7.1  Clocks and Modes
---------------------

The block has the clocks given in the following table.

=============  ================  ========  =====  ==========================
Clock          Port              Period    Mode   Relation
=============  ================  ========  =====  ==========================
clk            ``clk``           1.111 ns  func   core, sensor, lanes
reg_clk        ``reg_clk``       5.0 ns    func   asynchronous to clk
clk, reg_clk   ``clk``,          10.0 ns   shift  ``scan_en`` = 1
               ``reg_clk``
=============  ================  ========  =====  ==========================

Setup uncertainty is 33 ps and hold uncertainty 8 ps in both modes. OCV
derates of 5% apply to cells and nets, and 10% to the SRAMs, which have a
typical view only.

7.2  Resets
-----------

Each clock domain has an active-low reset, ``rst_n`` for the core and
``reg_rst_n`` for the register port. All flops in the design take their reset
synchronously, through its data input, because the ASAP7 scan flops have no
asynchronous reset. Each reset therefore enters each domain that uses it
through a two-stage synchronizer of plain flops (``vpu_reset_sync``), which
synchronizes both edges. An asynchronous assertion could violate setup at
the flops behind it. The synchronizers are given in the following table.

==========================  =========  ==========  =============================================
Synchronizer                Input      Clock       Use
==========================  =========  ==========  =============================================
``u_core_reset_sync``       rst_n      clk         core reset sequence
``u_port_reset_sync``       reg_rst_n  reg_clk     request side of the register port
``u_handshake_reset_sync``  reg_rst_n  clk         clk side of the register-port handshake
``u_core_reset_sync`` in    rst_n      reg_clk     holds off new register accesses during a
the register port                                  core reset
==========================  =========  ==========  =============================================

The core reset is applied in steps. ``core_reset_sync`` is the synchronizer
output. ``core_reset_d1`` follows one flop later and is the lanes' reset
broadcast flop. ``core_reset_d2`` follows one more flop later and is asserted in
exactly the cycles in which the lanes' registered reset is asserted. All top
logic that exchanges data with the lanes resets on ``core_reset_d2``. The ports
are held quiet by ``port_block``, the OR of the three, so no port accepts a
transfer while the logic behind it is in reset. The clk side of the register
handshake resets on ``reg_rst_n`` alone, so a core reset never cuts an
acknowledge short. The port-level timing of each reset and the minimum
pulse widths are specified in the Bakewell-VPU Interface Specification,
section 4.

A core reset alone empties the dispatch, load, store and completion queues,
clears the scoreboard, sets all width tags to 32, discards all operations in
flight without a completion, and resets the control registers and counters.
Vector register contents are not reset. A register-port reset alone returns
both sides of the handshake to idle and keeps the control registers.

7.3  Clock Gating
-----------------

Every register of 8 bits or more that has a load enable is clocked through
``vpu_clock_gate``, whose enable is the load enable and whose test enable is
``scan_en``. Smaller enabled registers may use a plain enable. SRAMs and
synchronizers are placed only through their wrappers in ``rtl/common``.
Each SRAM wrapper clocks both of the macro's clock pins through one gate
enabled by the read or the write enable, so a read and a write of one row in
one cycle share one edge, and the macro sees only the edges of its own
accesses (section 13).

7.4  Scan
---------

All flops are scanned except the synchronizer stages. ``scan_en`` and ``clk``
are exempt from the rule that lane ports are registered, and ``scan_en`` is
buffered straight to all scan enables and clock-gate test enables and is timed
in shift mode. The RTL declares the scan ports and ties ``scan_out`` to 0, and
the flow stitches the chains. No chain mixes clocks. The chains are given in
the following table.

=================  ====================================  ======================
Chains             Path                                  Ports
=================  ====================================  ======================
16, clk            lane k's chain j, then top flops      ``scan_in[4k+j]`` to ``scan_out[4k+j]``
3, clk             top flops                             ``scan_in[18:16]``
1, reg_clk         top flops                             ``scan_in[19]``
=================  ====================================  ======================

Each lane chain leaves the lane at its ``scan_out`` pin and continues through a
column of the top's clk flops to its port. Of the top's 5,325 clk flops, each
continued chain takes s = round((5,325 + 16 L) / 19 - L), where L is the lane
chain length (the lane's scan flops over its four chains, 565 with 2,263
flops), and the three own chains share the rest. With L = 565, s is 191, so the
continued chains hold 756 or 757 flops and the own chains 756 or 757. The own
chains take the west columns and the continued chains follow in port order to
the east. Within a column the flops are taken one clock branch at a time, from
east to west, each branch in 10 um stripes. Every chain ends on the free flop
of its clock nearest to its ``scan_out`` pin, within 30 um of it, and the
stitch stops with an error if there is none. In the functional mode
``scan_out`` follows that flop, which is a functional register of the top, and
its path to the port is short. Inside the lane, each of the four chains
likewise ends on the free flop nearest to the lane's ``scan_out`` pin,
within 10 um of it.

ASAP7's scan flop has only an inverting output, so a chain inverts once per
flop, and the scan shift simulation finds each chain's parity from the netlist.
The sensor, the SRAMs and the synchronizer stages are not scanned, and
neither are the spare flops (section 13.3), which hold no state.

=========
8  Sensor
=========

8.1  Figures
------------

The sensor's figures are given in the following table. All timing figures are
taken at its pins.

==========================  ================================================
Item                        Value
==========================  ================================================
Size                        18 x 24 um
Pins                        M4, north edge
Blockage                    M1 to M5 over the body
Halo                        4 um without standard cells (footprint 26 x 32 um)
Clock insertion             70 ps, internal
Outputs                     ``droop[1:0]`` (level), ``temp[9:0]``, 110 ps after the clock pin
Inputs                      ``en``, ``thresh[7:0]``, 50 ps setup, 20 ps hold
Supply                      0.4 mA (0.28 mW at 0.7 V), from M8 and M9 by own straps
Scan                        none
==========================  ================================================

The top's tree reaches the sensor's clock pin 70 ps before the mean arrival at
the top's flops, so the sensor's internal registers are balanced with them.
``en`` and ``thresh`` come straight from the ``SENSOR_CTRL`` flops. The meaning
of ``thresh`` belongs to the sensor and is passed through unchanged.

8.2  Droop Alarm and Stop
-------------------------

The top captures ``droop`` and ``temp`` in flops next to the sensor. The alarm
flop is set when the alarm is enabled and the captured level is at or above
the alarm level of ``ALARM_CTRL``. The stop path consists of the capture flop,
the alarm flop, a broadcast flop per lane at the top boundary, and the lane's
pin flop, all at equal depth for the four lanes. A copy of the broadcast flop
followed by one more flop gives ``stop_top``, in step with the lanes' pin
flops. With the level changing at the sensor output in cycle t, the path
advances as given in the following table.

=====  ==================================================
Cycle  State
=====  ==================================================
t      ``droop`` changes, 110 ps after the sensor's clock
t+1    capture flop
t+2    alarm flop
t+3    lane broadcast flops and the top copy
t+4    lane stop and ``stop_top``
=====  ==================================================

All four lanes and the top are stopped from cycle t+4 on, which meets the 4-cycle
requirement. The release follows the same path.

From release 1.1 (ECO 1) the stop has a programmable minimum hold time, so
that an alarm hovering at the alarm level does not stop and restart the lanes
every few cycles. Each restart is a current step that deepens the next droop.
An 8-bit hold counter beside the alarm flop follows the rule of the
Bakewell-VPU Interface Specification, section 6. The stop request is the
alarm flop or a nonzero hold count, and it feeds the four broadcast flops and
the top copy in place of the alarm flop, so the depth of the stop path and its
equality across the four lanes are unchanged, and assertion is as before.
With the level at or above the alarm level in cycles t to u at the sensor
output, L = u+2 is the last cycle in which the alarm flop is set, and H is
``STOP_HOLD`` (``ALARM_CTRL[11:4]``) in cycle L. The path then advances as
given in the following table.

=============  ========================================================
Cycle          State
=============  ========================================================
t+2 to L       alarm flop set
t+3 to L+1     hold count equal to ``STOP_HOLD`` of the cycle before
L+1 to L+H     alarm flop clear, hold count H down to 1, request held
t+3 to L+H+1   lane broadcast flops and the top copy set
t+4 to L+H+2   lane stop and ``stop_top`` set
=============  ========================================================

The lanes' pin flops and ``stop_top`` are therefore released in cycle L+H+3,
exactly H cycles later than in release 1.0. With ``STOP_HOLD`` at 0 in the last
cycle of each alarm, every cycle is as in release 1.0.

``STOP_HOLD`` and the hold counter are registers of 8 bits with a load enable,
so each is clocked through ``vpu_clock_gate`` (section 7.3). The counter's
enable is the alarm flop or a nonzero count. Both are reset by the core reset
and their 16 flops are scanned. ECO 1 stitches each new flop into the clk chain
of the nearest scanned flop, and the chain lengths that result are given in the
Bakewell-VPU Integration Notes.

=========================
9  Floorplan and Clocking
=========================

9.1  Outline
------------

The outline is a rectangle of aspect 2.5 with the four lanes in a row along the
north edge and the top's strip along the south. The lane outline is derived
from the inputs given in the following table. The cell count and area per cell
are estimates. Until the first synthesis gives the cell area, the 24,000
cells stand in for the synthesized count, so the growth is applied on top of
them and the first outline errs large. The first trial placement replaces it.

==================================  ===============  =================================
Input                               Value            Source
==================================  ===============  =================================
Cells per lane                      24,000           estimate
Area per cell                       0.12 um2         estimate
Growth                              1.30             scan, hold buffers, tree, repair
Banks                               4 x 234.1 um2    8.36 x 28.0 um each
Utilization                         53%              requirement
Channel between lanes, c            6 um             at most 10 um
Strip height, s                     45 um            first outline, section 9.2
Die aspect, r                       2.5
==================================  ===============  =================================

The lane area is A = (24,000 x 0.12 x 1.30 + 936.3) / 0.53 = 8,831 um2. With
lane width w and height A / w, the die is 4w + 3c wide and A / w + s tall, and
the aspect condition gives 4w^2 + (3c - rs)w - rA = 0. Its root is w = 87.04 um,
snapped to four sites. The resulting outlines are given in the following table.

==========  ======================  ========================================
Outline     Size                    Note
==========  ======================  ========================================
Lane        87.048 x 101.520 um     8,837 um2, width on 4 sites, height on 2 rows
Die         366.19 x 146.52 um      aspect 2.50
Strip       366.19 x 45.00 um
==========  ======================  ========================================

The first synthesis replaced the estimated cell area. The flow applies the
same equation to the synthesized standard-cell area and adds a margin of two
rows around each core, which gives the outlines in the following table
(commit c3934ac, run ``top_place_c3934ac``). The lane lands smaller than
planned because its logic maps to fewer cells than estimated, and the positions
of the lanes, the SRAMs and the sensor in the die follow from these outlines by
the rules of this section and section 9.2.

==========  ======================  ====================================================
Outline     Size                    Note
==========  ======================  ====================================================
Lane        77.760 x 85.860 um      from 1,938.4 um2 of cells (run ``lane_final_fc74944``)
Die         345.060 x 139.050 um    aspect 2.48, four lanes, three 9.9 um channels, strip
==========  ======================  ====================================================

The lane's height is rounded to two rows from the synthesized area, so the
lane of commit fc74944, whose synthesis came out 1.7 um2 smaller, stands one
row pair lower than the 86.400 um of the earlier builds.

The top's global route (run ``top_global_route_srams``) set the last two
inputs again. The strip's cuts carry about twice the nets that section 9.3
estimates, so the strip is 51 um tall and the channels are 9.9 um wide,
0.1 um inside the limit, which also leaves fewer lane pins over the sensor.
The lanes start at x = 2.16, 89.81, 177.46 and 265.10 um. The channels hold
no cells and carry the top's M5, M6 and M7 routes between the strip and the
lanes.

9.2  Strip
----------

The strip holds the top's logic, its eight SRAMs and the sensor. A 128 x 64
SRAM is 8.36 x 33.6 um and blocks M1 to M4. Its 210 signal pins lie on the
master's west edge on M4, each beside one of the SRAM's own M4 supply bars,
so a pin can only be left along M4 away from its bar. Turned on its side,
52 of each SRAM's pins had no legal via (Design Review, C7), so the SRAMs
stand upright against the strip's south edge. In the middle of the strip,
where every lane's buses cross, their columns overflowed global routing
(run ``top_global_route_srams``). They stand instead at the strip's two
ends, the load queue at the west end under the load pins and the store
queue at the east end under the store pins. Only the outer lane's buses and
the SRAMs' own nets cross their columns there (run ``top_strip_layout``).

Each end holds two pairs. In a pair the SRAMs' pin edges face each other
across a 12 um gap, which holds their launching and capture flops and the
escape of 420 pins on M3 and M5. The pairs stand back to back 1.08 um
apart, with a placement blockage between their backs.

The sensor's footprint with its halo is 26 x 32 um. M1 to M5 are blocked
over the sensor, so only M6 crosses it east to west. It stands against the
strip's south edge, with its pins north toward the logic, 42 um east of the
channel between lanes 1 and 2 under the FMA of lane 2. Against the strip's
north edge it stood in the way of the lane pins above it as well as of the
strip's trunks, and global routing overflowed in a column through the
strip there. Against the south edge the trunks pass above it on every
layer. About 1,000 of the strip's placed nets cross its column, against
1,360 at the channel. No south pin stands under the sensor or its halo.

The macros are placed as given in the following table. Each macro moves by
less than one track pitch to put its pins on the M4 and M5 tracks.

==================  ========================  ================================================
Macro               x (um)                    Note
==================  ========================  ================================================
Load-queue SRAMs    2.18 to 60.73             pins facing across 10.54 to 22.56 and 40.34 to 52.37
Sensor footprint    201.54 to 227.54          body at y = 4.61 to 28.61, centre 214.5 um
Store-queue SRAMs   284.32 to 342.87          pins facing across 292.68 to 304.70 and 322.49 to 334.51
==================  ========================  ================================================

The sensor lies in the middle third of the die (115.02 to 230.04 um). The
SRAMs stand at y = 0.58 to 34.18 um and leave 16.9 um of open routing above
them. The issue, completion, slide network and control registers sit in the
middle near the dispatch pins. The register port's pins stand on the west
edge above the load-queue SRAMs (y = 35.1 to 49.9 um), which block M4 below,
and its reg_clk logic sits next to them. The top's cells fill about a third
of the strip's free area, so the strip is set by its routing, not by cell
area.

9.3  Routing Cuts
-----------------

Buses leave the strip northward to the lane pins. East-west trunks to the
outer lanes run on the strip's M4 and M6 and on the lanes' reserved M6 tracks.
M7 runs north-south and carries only the hops between them. The count of
trunk tracks at each cut rests on the following assumptions. M4 has 20.8
tracks per um and M6 15.6. Half of the strip's M4 and four fifths of the open
M6 go to trunks, and the rest is left to local routing. The strip's M6 straps
(two 0.288 um straps per 5.4 um) take 13.6% of M6. The strip's rows span
50.49 um, of which an SRAM blocks 33.6 um of M4 and the sensor 24 um. The
built lane leaves 34.8% of its M6 tracks free in 16 bands, 470 tracks, of
which 376 count as usable.

The nets crossing each cut were counted on the placed top of commit d37d649
as the nets whose placed pins lie on both sides of the cut. The cuts are
given in the following table.

==============================  =====  ========  ========  =======  ======  =====  ====
Cut                             x      Strip M4  Strip M6  Lane M6  Tracks  Nets   Use
==============================  =====  ========  ========  =======  ======  =====  ====
Load-queue SRAM 0               6      176       544       376      1,096   171    16%
Load-queue SRAMs 1 and 2        36     176       544       376      1,096   576    53%
Load-queue SRAM 3               56     176       544       376      1,096   839    77%
Channel, lanes 0 and 1          85     525       544       0        1,069   759    71%
Lane 1                          130    525       544       376      1,445   907    63%
Channel, lanes 1 and 2          172    525       544       0        1,069   1,730  162%
Sensor                          214    276       544       376      1,196   713    60%
Channel, lanes 2 and 3          260    525       544       0        1,069   650    61%
Store-queue SRAM 0              288    176       544       376      1,096   912    83%
Store-queue SRAMs 1 and 2       318    176       544       376      1,096   707    65%
Store-queue SRAM 3              338    176       544       376      1,096   34     3%
==============================  =====  ========  ========  =======  ======  =====  ====

Every cut but one stays within these shares. At the channel between lanes 1
and 2 the issue, scoreboard and slide logic sit on both sides of the cut,
and most of the 1,730 nets there are their own local nets, which also use
the strip's M2 and the rest of its M4. The global route decides that cut
(run ``top_strip_layout``). Over the sensor, the global router counts M6 at
about 40% of its tracks because of the M5 blockage below, so its overflow
figures there overstate the detailed router's load (Design Review, T1).

The built top's repaired global route uses 31.0% of M4 and 32.0% of M6 with
one overflow unit, and gives no net of the top a guide over the lanes (run
``top_scan_order``). The strip's own tracks carry every trunk, and the
lanes' reserved bands stay free. Before the scan chains were reordered,
their links crossed the store SRAMs on M6 and the route overflowed by 131
units.

9.4  Lane Pins and Port Budgets
-------------------------------

All lane pins are on the lane's south edge, on M5, spread over the width in
the order scan, load, slide write, slide read, clock and control, operation,
reports, store. Inside the lane, the banks stand in a row at the north edge,
flush with it, with their pins facing their read and write logic. The operand
queues sit below them and the FMA at the south, next to the strip and the
sensor.

Lane ports other than ``clk`` and ``scan_en`` are a full cycle from a top flop
to a lane flop. The budget is split at the lane pin as given in the following
table, relative to the mean clock arrival at the registers.

==========================  ============  ==================================================
Side                        Budget        Covers
==========================  ============  ==================================================
Top, input or output delay  800 ps        clock-to-output, up to about 200 um of buffered
                                          route in the strip and up to 400 um on the
                                          northernmost reserved band, skew between trees
Lane                        278 ps        1,111 - 800 - 33 ps, pin buffer and pin flop
==========================  ============  ==================================================

The lane's pin flops stand next to the pins, so 278 ps is ample. The trial
placement confirms the top's part. The trunks run in the strip (section 9.3),
so the top's part needs no route over the lanes. In shift mode the lane ports
have 2 ns each way.

For hold, every lane input but ``scan_in`` is launched by a flop of the
top, so its minimum input delay is 25 ps in both modes, that flop's
clock-to-output at FF with the early derate (``SDFHx1`` gives 26.8 ps at
the smallest load and slew). Any hold that a lane input needs beyond it
is the top's, which reads it from the lane's early view. ``scan_in``
reaches the lane from the top's ports through buffers alone and keeps a
minimum of 0. Every lane output is timed with 30 fF, the top's heaviest
load on a lane output being 29.6 fF.

9.5  Clock Insertion
--------------------

The lanes' clock insertion is 245 ps at SS, the mean register arrival from the
lane's clock pin with no driver on the pin, as the lane's Liberty gives it (run
lane_final_fc74944). Flat timing of the assembled top gives 238 to 240 ps from
each lane's clock pin to its registers at SS (run top_final_b87b759). The
lane's own sign-off drives the pin with the driving cell of its SDC, which adds
about 25 ps. The figure used is the one in the lane's Liberty. The top's tree
reaches each lane's clock pin early by that insertion and the sensor's clock
pin early by 70 ps, so that both are balanced with the top's flops. The top's
mean flop arrival must exceed the lane insertion plus the tree's delay from the
``clk`` pin to the farthest lane clock pin, which is about 190 um away. The
targets are given in the following table. They are estimates until the top's
clock tree is built.

==========================  ==============
Point                       Target arrival
==========================  ==============
Top flops, mean             400 ps
Lane clock pins             150 ps
Sensor clock pin            330 ps
==========================  ==============

After the top's tree on the lane's final views (commit 8089152) the top's
flops arrive at 480.1 ps on average at SS, and the lanes' clock pins are fed
for 191 ps. Each SRAM's clock gate and the sensor get a clock
buffer of their own at their clock pins, fed from a tree net near them that
the clock reaches early enough (SRAM gates 80 ps before the mean flop
arrival). Each lane's clock pin gets a buffer fed from a tree net at least
20 ps earlier than its planned arrival, the mean register arrival less the
lane's insertion, and delay cells and the buffer's size then bring all four
pins to that arrival within 10 ps (section 13).

9.6  Hold Buffers at the SRAM Inputs
------------------------------------

Each SRAM input needs 50 ps of hold at all corners. With the 10% derate and
8 ps of uncertainty that is 63 ps. A flop next to the SRAM gives 28 to 35 ps
at the fast corner, so each input net needs 28 to 35 ps more, or three to five
hold buffers. The budget is counted per net, with buffers placed at the driver
when one net feeds several SRAM pins, as given in the following table. The
flop and buffer figures are estimates until the first hold repair on a placed
design replaces them.

=================  ===================================  =====  =============
Level              Input nets                           Nets   Buffers
=================  ===================================  =====  =============
Lane               4 banks x (2 enables, 12 address,    328    984 to 1,640
                   64 data, 4 mask quarters)
Top                2 queues x (16 shared, 4 x 64 data)  544    1,632 to 2,720
Block              4 lanes and the top                         5,568 to 9,280
=================  ===================================  =====  =============

The buffers are part of the counts as placed in section 1. Placing each SRAM's
launching flops next to its pin edge keeps the count at the low end.

Since release 2.0 each macro's clock gate is fed so that the macro's pins
are reached 80 ps before the mean register arrival at SS in the top and no
later than it in the lane (section 13), and the estimate above no longer
applies. In run ``lane_recovery`` the lane's global route had 490 hold
buffers in all.

====================
10  Layers and Power
====================

10.1  Layers
------------

The layers are used as given in the following table.

======  ==========  ======================================================
Layer   Direction   Use
======  ==========  ======================================================
M1      vertical    cells, lanes and strip
M2      horizontal  cells, rails
M3      vertical    signals
M4      horizontal  signals, SRAM and sensor pins, strip trunks
M5      vertical    signals, straps, lane pins
M6      horizontal  signals, straps, lane power pins, a third of the lane
                    tracks reserved for the top, strip trunks
M7      vertical    top signals (north-south hops only), straps
M8, M9  both        power mesh, block supply pins
======  ==========  ======================================================

The lanes route on M1 to M6. Their reserved third of M6 lies in narrow bands
between the lane's M6 straps over the lane's whole height, so the straps cross
the whole lane, the FMA included. The top routes signals on M1 to M7.

10.2  Power Grid
----------------

The grid has M1 and M2 rails and M5 and M6 straps in the lanes and the strip,
M7 straps over the whole die, and an M8 and M9 mesh that forms the block's
supply pins. The lane's M6 straps are its power pins. Over the lanes the M7
straps stand at a 5.4 um pitch and the mesh at 10 um. At 10.8 um and 20 um the
drop at lane 1's pins was 2.30%, and with the grid rebuilt at the new pitches
on the same layout (run ``top_final_787c988``) it was 1.23%. The sensor has its own M7
straps from M8 and M9 to its M6 supply pins, which no standard cell shares, and
the strip's M6 straps are cut at its halo. Each bank and each SRAM has a
macro grid of its own M5 straps, 0.12 um wide at a 1.35 um pitch, on its M4
supply bars and under the M6 straps. Through the one or two standard-cell M5
straps that cross it, a bank dropped 1.4%. The lane's M5 straps stop at each
bank's halo, so where the next strap stands more than half a pitch from a halo,
a strap pair is added beside it (east of bank 1 and west of bank 2). The row
east of bank 1 was 4.3 um from its nearest strap and dropped 1.23%.

10.3  Static IR Drop
--------------------

The limit of 3% per rail is shared between the levels, because their drops
add. The shares at the typical 0.7 V supply are given in the following table.

================================  =====  =======
Part                              Share  Drop
================================  =====  =======
Inside a lane (M1 to M6)          1.0%   7 mV
Top grid (M5 to M9, strip, mesh)  2.0%   14 mV
Sensor pins, from the block pins  2.0%   14 mV
================================  =====  =======

Each analysis has the loads given in the following table.

==============================  ==============  =====================================================
Load                            Analysis        Power
==============================  ==============  =====================================================
64 x 64 bank                    lane            1.5 mW each
Lane logic                      lane            workload activity
128 x 64 SRAM                   top             2 mW each, 16 mW in all
Sensor                          top             0.28 mW (0.4 mA)
Top logic                       top             workload activity
Each ``vpu_lane``               top             measured workload power, banks included, spread over
                                                its M6 supply pins
==============================  ==============  =====================================================

The lanes hold 96,000 of the 111,000 cells and their 16 banks draw 24 mW, so
the top's analysis without them would understate the drop in M7 to M9 several
times over. The workload's power analysis gives 30.7 mW for a lane (run
``lane_final_84b4b16``) and 182.2 mW for the assembled block (run
``top_final_787c988``). The sensor's pins are checked with all four lanes active, because the sensor stands
beside them on the same M8 and M9 mesh.

==================
11  Timing Budgets
==================

The following budgets apply at the slow corner with 33 ps of setup uncertainty
and 5% OCV. Port budgets are from the mean clock arrival at the registers. The
SRAMs' clock pins are reached 80 ps before that mean (section 9.5), which
moves their budgets by 80 ps. The timer launches a port path from the clock
pin of the register that stands for the mean, with the late derate, and
captures it with the early one, so each port budget below is shorter in
practice by the clock path's OCV, about 36 ps at the top's mean arrival of
430 ps.

=============================================  ================================
Path                                           Budget
=============================================  ================================
SRAM read (218 ps typical, 240 ps derated)     1,111 + 80 - 240 - 33 = 918 ps,
to first flop                                  less setup
Flop to SRAM input (50 ps setup, 55 derated)   1,111 - 80 - 55 - 33 = 943 ps
``st_ready`` input (555 ps) to the store       1,111 - 555 - 80 - 55 - 33
SRAMs' read enables                            = 388 ps
Dispatch input (500 ps) to first flop          1,111 - 500 - 33 = 578 ps
Last flop to ``disp_ready`` (500 ps)           578 ps
Load data input (555 ps) to first flop         1,111 - 555 - 33 = 523 ps
Last flop to ``ld_ready`` (555 ps)             523 ps
Last flop to store data output (555 ps)        523 ps
``st_ready`` input (555 ps) to first flop      523 ps
Last flop to completion output (500 ps)        578 ps
Sensor output (pin clock 70 ps early, 110 ps   1,111 - 40 - 33 = 1,038 ps
launch) to capture flop
Flop to sensor input (pin clock 70 ps early,   1,111 - 70 - 50 - 33 = 958 ps
50 ps setup)
Top to lane, lane to top                       one cycle, split 800 and 278 ps
Register port, each way on reg_clk             2 ns of 5 ns
Scan ports, each way in shift                  2 ns of 10 ns
Scan ports, each way in the functional mode    500 ps, as the dispatch port
=============================================  ================================

Paths between clk and reg_clk are checked as crossings and bounded by
``set_max_delay``. A bound of 1.111 ns applies inside the block, because the
register-port hold registers are launched with the request at least two clk
edges before the access uses them. The ``reg_rdata`` flops are on clk and are
bounded at 3 ns to the port, because the data is stable for at least two
reg_clk periods before ``reg_ack`` rises.

At most 32% of cells are SLVT. Flops and clock buffers are LVT, and SLVT is
used only where repair needs it. The block is signed off flat, with extracted
parasitics across both levels, in both modes at the slow and fast corners.

================
12  Verification
================

12.1  Reference Model
---------------------

The bit-exact operation-level reference model (``model/vpu_model.py`` with
``model/vpu_fp.py``) works on memory images and implements sections 3 and 4,
including the illegal forms of section 3.3. Its case generator writes the case
files in ``tests/cases``, which hold the operations, the load beats, the
expected store beats and the expected completions. A case loads each
register before reading it.

12.2  Testbench Runs
--------------------

The self-checking top-level testbench (``tb/vpu_tb.sv``) is written from this
specification, independently of the RTL. It checks each
store beat and each completion against the case files, the count of each, and
``ERROR_STATUS`` at the end. Its runs are given in the following table.

================================  ===========================================================
Run                               Content
================================  ===========================================================
``+test=classes``                 every opcode and format in all rounding modes, special
                                  values, vl of 0, 1, odd and VLMAX, every illegal form,
                                  slides at each offset class, moves
``+test=random``                  random chains with repacks, short writes at a new width
                                  and bank conflicts (``+case=random_a``, ``random_b``)
``+test=hazards``                 an FMA overwriting registers that a stalled store and a
                                  slide still read, a load and a repack of a register that
                                  an older FMA reads, short writes at a new width followed by
                                  full stores, slides and loads on the banks of a running
                                  FMA, two writes to one register in both orders, a widening
                                  FMA with a source inside its pair
``+test=workload``                chained widening FMAs with a full load every fourth
                                  operation. Prints ``FIGURE lane_result_pct``, which must
                                  be at least 90
``+test=droop``                   droop alarms in the middle of FMA-to-store, FMA-to-load and
                                  slide-to-store chains, alarm count and sensor status
``+test=reset_core``              core reset in mid-traffic, traffic from the first cycle
                                  after it, a register access during it, a core reset while
                                  an acknowledge is high
``+test=reset_reg``               register-port reset in the middle of a write and while an
                                  acknowledge is high, accesses right after it
``+test=regport``                 all registers, unmapped addresses, counters, saturation,
                                  write-one-to-clear
``+test=backpressure``            loads and stores under heavy back-pressure
``+test=hold_a``                  release 1.1: an alarm crossing the alarm level every few
                                  cycles at ``STOP_HOLD`` 0, 1, a middle value and 255, with
                                  traffic; an alarm set again in the last held cycle, one
                                  cycle after it and two after it; ``STOP_HOLD`` written at
                                  edges L-5 to L+H+2 around the end of an alarm, and the
                                  alarm disabled with and without a new ``STOP_HOLD``
``+test=hold_b``                  release 1.1: core reset and register-port reset in a hold,
                                  with an access in the first cycle after each and a write of
                                  ``ALARM_CTRL`` in progress; ``ALARM_CTRL`` read-back of every
                                  bit, ``SENSOR_STATUS`` in a hold, alarm count and saturation
                                  for alarms inside one hold
================================  ===========================================================

From release 1.1 a model of the stop rule of section 8.2 runs in every
cycle of every run. The project's bench (``tb/run.sh``) compiles a probe
(``tb/vpu_stop_probe.sv``) with it, and the model then checks each lane's
registered stop and ``stop_top`` in every cycle, both the assertion at t+4
and the exact release cycle. Sign-off's bench stays outside the design, so
it is built without the probe; there the model predicts the register reads
and the traffic, and the RTL assertion of ``vpu_sensor_if`` checks both
edges of every stop.

``+pressure`` (none, light or heavy) sets the idle share of ``disp_valid``
and ``ld_valid`` and the stall share of ``st_ready``.
``+test=workload`` also gives the activity for the power analysis.

12.3  Assertions
----------------

The RTL carries the immediate assertions given in the following table.

===================================  ============================================================
Module                               Property
===================================  ============================================================
``vpu_lane_collector``               each operand word is written within 10 unstopped cycles of
                                     its read, and the write follows the last issue by 4 cycles
``vpu_lane_operand_queue``           no push into a full queue, no pop from an empty one
``vpu_lane_read_arbiter``            at most two FMA reads per cycle, in distinct banks
``vpu_lane_write_arbiter``           one writer per bank per cycle
``vpu_lane_request_buffer``          no push into a full buffer
``vpu_lane_sequencer``               a new operation never arrives for a context still in use
``vpu_sensor_if``                    broadcast flops set in cycles t+3 to L+H+1 and ``stop_top``
                                     in t+4 to L+H+2 (section 8.2), both edges of each stop
``vpu_scoreboard``                   no lane report for an operation the top does not hold
``vpu_load_queue``,                  occupancy within 128 beats, no read of the row being
``vpu_store_queue``                  written
===================================  ============================================================

12.4  Other Checks
------------------

Unit testbenches cover the engines (``tests/engines``) and the periphery
(``tests/periphery``). Sign-off (``signoff run``) checks the testbench on RTL
and netlists, coverage and mutants, equivalence, clock-domain crossings, timing
in both modes at both corners, and layout, power grid and IR drop. Short
project scripts add a scan shift simulation through each chain on the final
netlists, a four-state simulation in which no control output is unknown after
reset, flat timing across the hierarchy, and the checks of the placed design
against the floorplan and scan targets (utilization, keep-outs, pin sides,
macro orientation, chains and routing layers).

===========================
13  Power and Hold Recovery
===========================

Release 2.0 rebuilds both levels from the RTL with ECO 1 merged. It wins
back power, hold buffers and clock balance that releases 1.0 and 1.1 spend,
adds spare cells, and keeps every target of the earlier sections. The
figures of release 1.1 that this plan starts from are measured on its
sign-off data (run ``power_b3a3407``), and each fix below is judged at the
clock tree or at global route before a level is routed in detail.

13.1  Where the Power Goes
--------------------------

Each macro's Liberty charges 1.345 pJ at every rising and every falling
edge of ``rclk`` and of ``wclk``, whether or not the macro reads or writes
in that cycle. With both pins on the free-running clock a macro draws
4 x 1.345 pJ x 900 MHz = 4.84 mW, so the 24 macros draw 116 mW of the
block's 182.3 mW, 19.4 mW in each lane and 38.7 mW in the top. The bench's
sustained workload reads each lane bank in 19.5% of cycles and writes it in
11.6%, and accesses it in 26.2%. It accesses each load-queue SRAM in 13.4%
of cycles and each store-queue SRAM in 0.9%. The sign-off's fixed macro
power (1.5 mW a bank, 2 mW an SRAM) comes on top and is not changed.

Of the lane's 30.6 mW, the macros take 25.9 mW (19.9 mW from their clock
edges, 6.0 mW fixed), the clock tree's buffers 1.1 mW, the flops 1.2 mW,
and the 1,478 hold buffers and 90 branch-balancing delay buffers 0.06 and
0.16 mW. The hold buffers and delay chains cost area and hold margin more
than power. The counts and power by class are given in run
``power_b3a3407``.

13.2  Fixes
-----------

The fixes are given in the following table, each with its cause and the
gain expected from the measurements above. P9 to P11 come from the first
release run of release 2.0 (the record of run ``release_2919f7f``,
sections 6 and 7), after the plan's review.

====  ===============================  ==========================================  ===========================================
ID    Cause                            Fix                                         Expected gain
====  ===============================  ==========================================  ===========================================
P1    Macro clock pins see every       Each wrapper clocks both of the macro's     About 14.3 mW a lane (four banks
      edge (section 13.1)              clock pins through one ``vpu_clock_gate``   accessed in 26.2% of cycles) and 36 mW
                                       enabled by the read or the write enable.    in the top's SRAMs; the lane from 30.6
                                       The macro holds its read data while the     to about 16.3 mW and the block from
                                       clock is gated, as with the read enable     182.3 to about 89 mW
                                       low, and a read and a write of one row
                                       in one cycle still share one edge, so
                                       the function is unchanged.
P2    The gate of P1 adds its delay    Each macro's gate stands next to its        SRAM input hold and read setup about as
      in front of the macro's clock    clock pins as ``ICGx3``. It is fed from a   in release 1.1
      pins                             tree net early by the planned lead of the
                                       macro's pins plus the gate's own delay
                                       (50 ps at SS, measured again after
                                       hanging), so that the pins are reached
                                       80 ps before the mean register arrival
                                       at SS in the top and no later than it in
                                       the lane, whose banks' launching flops
                                       stand next to them.
P3    Every lane input gets its hold   Every lane input but ``scan_in`` and        About half of the lane's input-path hold
      from buffers in the lane, since  ``scan_en`` has a minimum input delay of    buffers (837 of 1,478 in release 1.1 sit
      its budget's minimum delay is 0  25 ps, the top's launching flop's           on input paths). Hold that the top's
                                       clock-to-output at FF with the early        skew takes from it is repaired at the
                                       derate. The top keeps hold beyond that      top and counted there.
                                       through the lane's early view.
P4    Hold repair takes one BUFx2 for  Hold repair may use the kit's hold          Fewer cells for the same delay; each
      each 10 ps or so                 buffers (``HB1xp67`` to ``HB4xp67``,        endpoint takes one cell in most cases
                                       RVT), whose delay is two to four times
                                       a BUFx2's
P5    The top reads the lanes          The top's flow reads each lane's early      Hold buffers at the top that cover the
      through one table an arc, early  view with ``-min`` and its late view with   derate and not a real path
      derated by 0.80 on every arc     ``-max`` at every stage, with the 5%
                                       derate only. Sign-off takes one Liberty
                                       a corner, so it reads the late view at
                                       SS and TT and the early view at FF, and
                                       flat timing of both netlists is the
                                       record for hold at SS and setup at FF
                                       across the lane boundary.
P6    The lanes' clock pins hang on    Each lane's pin buffer is fed from a tree   Each lane's mean register arrival within
      the nearest net that is early    net at least one delay step early, and      10 ps of the top's in flat timing at SS
      enough (224.2, 176.4, 153.5 and  delay cells and the buffer's size bring     (release 1.1: +21.1, -26.7, -49.6 and
      239.8 ps against 203.1 ps)       it to the mean register arrival less the    +36.7 ps)
                                       lane's insertion, the sizes trimming the
                                       last step. Flat timing measures the
                                       result at SS and FF.
P7    Lane chains end on functional    Each lane chain ends on the free flop       ``scan_out`` within the lane's 278 ps in
      flops 79 to 119 um from          nearest the lane's ``scan_out`` pin,        all four lanes
      ``scan_out``, and the lane SDC   within 10 um (section 7.4), and every
      loads outputs with 10 fF         lane output is timed with 30 fF, the
                                       top's heaviest load being 29.6 fF. The
                                       targets script checks the top's load on
                                       each lane output against 30 fF.
P8    No spare cells                   About 1% of each level's cells as spares,   A small functional change can be made in
                                       spread evenly (section 13.3)                metal alone
P9    No stage repairs setup after     The top's ECO repairs setup on its          The top's setup at sign-off at least 0
      the detailed route; the first    extraction to a 5 ps margin, before its     (first release run: -20.8 ps at a clock
      release run lost 23 ps there     hold round                                  gate's enable, driven over 19 fF)
P10   The clock stage places the       The top's ECO moves each lane's pin by the  Each lane within 10 ps of the top in flat
      lanes' pins on estimated         offset that flat timing of the detailed     timing at SS (first release run: -28.7,
      wires; once routed they came     route gives, with delay cells between the   -41.0, -23.0 and -19.3 ps)
      15 to 40 ps early                pin's buffer and the pin
P11   Routed top loads on two lane     The top's ECO buffers at its pin each lane  Every lane output within the lane SDC's
      outputs above the lane SDC's     output that carries more than 27 fF on its  30 fF (first release run: 30.74 and
      30 fF                            extraction                                  32.16 fF on ``u_lane1/scan_out[2:3]``)
====  ===============================  ==========================================  ===========================================

13.3  Spare Cells
-----------------

Spare cells are created after global placement in clusters on a regular
grid over each level's rows, leaving out macros with their halos, the
sensor's halo and every placement blockage, the channels between the lanes
included. A cluster holds inverters, a buffer, NAND2, NOR2, AOI and OAI
gates, an XOR2, an AO22 (the kit has no 2:1 multiplexer) and two flops,
with every input tied low and every output open. The gates are kept from
repair, the flops' clock pins are tied low so that no tree reaches them,
and no spare flop is on a scan chain. Spare cells are named ``spare_``,
and the checks that list unclocked registers accept only theirs. The
integration notes list them by region.

13.4  Targets
-------------

The targets of release 2.0 against release 1.1 (lane: run
release_580ccfd, top: run release_cb744c9) are given in the following
table. Where sign-off has the figure it is a goal of that level's
configuration, and the others are checked by ``scripts/check_targets.tcl``.

=====================================  ================================  ==========================
Target                                 Bound                             Release 1.1
=====================================  ================================  ==========================
Lane power (sign-off workload)         at most 27.5 mW                   30.60 mW
Block power (``vpu_top`` sign-off)     at most 164.0 mW                  182.31 mW
Hold buffers, each level               at most half of release 1.1's     counted by
                                                                         ``scripts/power_classes``
Lane mean register arrival, flat, SS   within 10 ps of the top's         +21.1, -26.7, -49.6,
                                                                         +36.7 ps
Lane outputs, flat, SS                 within 278 ps in every lane       ``scan_out`` up to
                                                                         371.5 ps
Setup and hold at sign-off and flat    at least release 1.1's            lane +3.0/+4.9 ps, top
                                                                         +33.0/+2.7 ps, flat
                                                                         +10.2/+2.5 ps
Lane utilization                       53% within one point              53.5%
=====================================  ================================  ==========================
