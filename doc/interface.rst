Picrite-RF interface
====================

This document gives everything that can be seen at the ports of ``picrite``
and of its partition ``picrite_cluster``: the bundle format, the timing of
every port in cycles, the DMA address map and the APB registers. You can write
a testbench or a reference model from it alone. Cycle numbers and bundle
distances are defined in the pipeline section of the plan, and are repeated
here where a port depends on them.

``NUM_REGS`` is the number of registers per cluster (24 in this release).
Registers ``r0`` to ``r(NUM_REGS/2-1)`` form bank A and the rest form bank B.

Top-level ports
---------------

Clocks and resets
~~~~~~~~~~~~~~~~~

========== === ===== ===========================================================
Port       Dir Width Description
========== === ===== ===========================================================
clk        in  1     Core clock, 860.16 MHz (period 1162.5 ps)
pclk       in  1     APB clock, 100 MHz, asynchronous to ``clk``
rst_n      in  1     Core reset, active low, asynchronous assertion
presetn    in  1     APB reset, active low, asynchronous assertion
========== === ===== ===========================================================

Sequencer interface
~~~~~~~~~~~~~~~~~~~

============== === ===== =======================================================
Port           Dir Width Description
============== === ===== =======================================================
bundle_valid   in  1     A bundle is presented in this cycle
bundle_alu     in  160   ALU slots, cluster ``c`` in bits ``40c+39:40c``
bundle_mac     in  108   MAC slots, cluster ``c`` in bits ``27c+26:27c``
bundle_lsu     in  120   LSU slots, cluster ``c`` in bits ``30c+29:30c``
bundle_coef    in  10    Coefficient read: ``{enable, bank, row[7:0]}``
seq_stall      out 1     Registered; a bundle is not accepted in this cycle
seq_flag_valid out 1     Registered strobe, one cycle for each bundle's flags
seq_flag       out 4     Registered; bit ``c`` is cluster ``c``'s ALU flag
============== === ===== =======================================================

A bundle is accepted at the end of a cycle in which ``bundle_valid`` is high
and ``seq_stall`` is low. The bundle fields are ignored in any other cycle.

DMA port
~~~~~~~~

================ === ===== =====================================================
Port             Dir Width Description
================ === ===== =====================================================
dma_req_valid    in  1     Request valid
dma_req_ready    out 1     Registered; request accepted when both are high
dma_req_write    in  1     1 for a write, 0 for a read
dma_req_addr     in  11    Beat address (64-bit units), see the address map
dma_req_wdata    in  64    Write data
dma_rsp_valid    out 1     Registered; response valid
dma_rsp_ready    in  1     Response taken when both are high
dma_rsp_rdata    out 64    Read data, zero for writes and for errors
dma_rsp_error    out 1     The request was lost in a core reset
================ === ===== =====================================================

APB port
~~~~~~~~

The APB port follows AMBA APB with ``pready`` and ``pslverr``. All outputs
are registered in the ``pclk`` domain.

======= === ===== ==============================================================
Port    Dir Width Description
======= === ===== ==============================================================
psel    in  1     Select
penable in  1     Access phase
pwrite  in  1     Write
paddr   in  12    Byte address, bits 1:0 ignored
pwdata  in  32    Write data
prdata  out 32    Read data
pready  out 1     Transfer complete
pslverr out 1     Error response
======= === ===== ==============================================================

Test ports
~~~~~~~~~~

=========== === ===== =========================================================
Port        Dir Width Description
=========== === ===== =========================================================
scan_mode   in  1     Test mode; holds both synchronized resets inactive
scan_en     in  1     Shift enable, also the test enable of every clock gate
scan_in     in  20    Chain inputs
scan_out    out 20    Chain outputs, gated by ``scan_en`` (0 in functional mode)
=========== === ===== =========================================================

Chains ``4c`` to ``4c+3`` run through cluster ``c``. Chains 16 to 18 run
through the top's ``clk`` registers and chain 19 through its ``pclk``
registers. Tie ``scan_mode`` and ``scan_en`` low in functional operation.

Bundle format
-------------

Each cluster has three slots. A slot whose operation field is 0 is a NOP.
Source fields name any register ``0`` to ``63``. A source at or above
``NUM_REGS`` reads as zero. Destination fields are indices within the
unit's bank: the ALU's ``rd`` names ``r[rd]`` in bank A, and the MAC's and
LSU's ``rd`` name ``r[NUM_REGS/2 + rd]`` in bank B. A destination index at
or above ``NUM_REGS/2`` writes nothing.

ALU slot (40 bits)
~~~~~~~~~~~~~~~~~~

======= ===== ================================================================
Bits    Field Meaning
======= ===== ================================================================
3:0     op    Operation, table below
8:4     rd    Bank-A destination index
14:9    ra    Source A
20:15   rb    Source B
22:21   rcl   Destination cluster of a remote write
23      rem   1: the result goes to cluster ``rcl``, not to the own bank A
39:24   imm   16-bit immediate
======= ===== ================================================================

==== ===== ===============================================================
op   Name  Result (``a`` and ``b`` are the source values, 32 bits)
==== ===== ===============================================================
0    NOP   none; nothing is written and the flag is 0
1    ADD   ``a + b``
2    SUB   ``a - b``
3    AND   ``a & b``
4    OR    ``a | b``
5    XOR   ``a ^ b``
6    SLL   ``a << b[4:0]``
7    SRL   ``a >> b[4:0]``, zero fill
8    SRA   ``a >>> b[4:0]``, sign fill
9    MIN   signed minimum
10   MAX   signed maximum
11   SLT   1 if ``a < b`` signed, else 0
12   SEQ   1 if ``a == b``, else 0
13   ADDI  ``a + sext(imm)``
14   MOVI  ``sext(imm)``
15   LUI   ``{imm, a[15:0]}``
==== ===== ===============================================================

Arithmetic wraps modulo 2^32. The flag of an operation other than NOP is 1
when its result is nonzero. A remote write (``rem`` = 1 and ``op`` not NOP)
sends the result to bank-A register ``rd`` of cluster ``rcl``, which may be
the own cluster, and writes nothing locally. It still sets the own flag.

MAC slot (27 bits)
~~~~~~~~~~~~~~~~~~

======= ===== ================================================================
Bits    Field Meaning
======= ===== ================================================================
2:0     op    Operation, table below
3       wb    Write the accumulators to bank B after this operation
8:4     rd    Bank-B destination index of the write
14:9    ra    Source A
20:15   rb    Source B
23:21   csel0 Coefficient lane of half 0
26:24   csel1 Coefficient lane of half 1
======= ===== ================================================================

The MAC has two halves, each with a 40-bit signed accumulator ``acc[h]``.
Half ``h`` takes ``x = a[16h+15:16h]`` and, for the register forms,
``y = b[16h+15:16h]``, or for the coefficient forms ``y`` = lane
``csel[h]`` of the bundle's coefficient word (lane ``k`` is bits
``16k+15:16k``). ``x`` and ``y`` are signed, and ``p = x * y`` is sign
extended to 40 bits.

==== ===== ==============================
op   Name  Accumulator update, each half
==== ===== ==============================
0    NOP   unchanged
1    MUL   ``acc = p`` (register form)
2    MAC   ``acc = acc + p`` (register form)
3    MSU   ``acc = acc - p`` (register form)
4    MULC  ``acc = p`` (coefficient form)
5    MACC  ``acc = acc + p`` (coefficient form)
6    MSUC  ``acc = acc - p`` (coefficient form)
7    CLR   ``acc = 0``
==== ===== ==============================

Accumulators wrap modulo 2^40. With ``wb`` = 1, bank-B register ``rd``
receives ``{acc[1][30:15], acc[0][30:15]}`` taken after this bundle's update.
``wb`` works with every operation, NOP included. Operations 1 to 6 count as
two MACs each.

LSU slot (30 bits)
~~~~~~~~~~~~~~~~~~

======= ===== ================================================================
Bits    Field Meaning
======= ===== ================================================================
1:0     op    0 NOP, 1 LD, 2 ST, 3 RGET
6:2     rd    Bank-B destination index of LD and RGET
12:7    ra    Base register of LD and ST
18:13   rs    Store data register (ST), or the owner's register (RGET)
27:19   off   Unsigned word offset of LD and ST
29:28   rcl   Owner cluster of an RGET, which may be the own cluster
======= ===== ================================================================

LD and ST address word ``(ra + off) mod 512`` of the cluster's 512-word data
memory. Even words are in SRAM bank 0 and odd words in bank 1, at row
``address[8:1]``. RGET copies register ``rs`` of cluster ``rcl`` into the own
bank-B register ``rd``.

Coefficient field
~~~~~~~~~~~~~~~~~

``bundle_coef`` is ``{enable, bank, row[7:0]}``. With ``enable`` = 1 the
bundle reads coefficient word ``row`` of coefficient bank ``bank`` and its
MAC coefficient forms use that word. With ``enable`` = 0 the bundle's
coefficient word is zero.

Bundle timing
-------------

The pipeline moves one position at each *advance*, the clock edge at which
the bundle in the input buffer moves on. The time between two advances is a
*step*. When the input buffer is empty, or during a freeze, no advance
happens, and every stage of the hub and of the clusters holds. The value that
any bundle reads is therefore fixed by its distance in bundles from the
producer, not by the stalls between them.

Every bundle sees the register file of its cluster as it stands after all
writes of earlier bundles at the distances below. The first consumer of a
result is the bundle shown; every later bundle also sees it, until the
register is written again.

========================================= ======================= ==============
Producer in bundle N                      Consumer                First bundle
========================================= ======================= ==============
ALU result                                any operand, same       N+1
                                          cluster
ALU result                                RGET of that register   N+2
LD or RGET result                         any operand, same       N+2
                                          cluster
LD or RGET result                         RGET of that register   N+3
MAC write to bank B                       any operand, same       N+3
                                          cluster
MAC write to bank B                       RGET of that register   N+4
Remote write                              any operand in the      N+4
                                          destination cluster
Remote write                              RGET of that register   N+5
ST                                        LD of that word, same   N+1
                                          cluster
MAC accumulator update                    next MAC operation      N+1
Coefficient read                          MAC coefficient forms   N
========================================= ======================= ==============

Where writes of different bundles to one register are visible to one
consumer, the one that happens last in the order below wins. Within a step,
writes happen in this order: the remote writes of bundle S-7 (in ascending
source cluster), then the MAC write of bundle S-6, then the LD or RGET write
of bundle S-5, and last the ALU write of bundle S-4, where S is the step of
the write. Each unit writes its own bank, so the ALU and remote writes meet in
bank A and the MAC and LSU writes meet in bank B. It follows that:

* a remote write of bundle N and an ALU write of bundle N+3 land in the same
  step, and the ALU write wins;
* an LD or RGET of bundle N+1 and a MAC write of bundle N land in the same
  step, and the LD or RGET wins;
* a MAC write of bundle N overwrites an LD or RGET write of the same bundle
  to the same register, one step later;
* several remote writes of one bundle to one register: the highest-numbered
  source cluster wins.

Cycle timing without stalls
~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a bundle is accepted in every cycle and no freeze occurs, the cycle in
which bundle N is presented is its cycle 0, and:

=========================================================== =====
Event                                                       Cycle
=========================================================== =====
bundle in the input buffer B0                               1
bundle in B1, coefficient SRAM read at the end of the cycle 2
decode and register read (D)                                3
execute (E), LSU address, SRAM access at the end of the     4
cycle
ALU result register; remote-read data leaves the owner      5
LD or RGET write to bank B at the end of the cycle          6
MAC write to bank B at the end of the cycle; ``seq_flag``   7
of bundle N with ``seq_flag_valid`` high
remote write in the destination's input register            8
=========================================================== =====

The remote write is in the destination's input register three cycles after
the producer's ALU result register (cycle 5 to cycle 8), against the
specification's bound of 5. An RGET value is in bank B from cycle 7, against
the bound of 8 cycles from issue.

Gaps in the bundle stream
~~~~~~~~~~~~~~~~~~~~~~~~~

The datapath advances only when a bundle moves from B0 into B1. While no
bundle is accepted, every bundle in flight keeps its position and the
latencies above, counted in bundles, stay exact. Bundle N moves from position
k to position k+1 (k of 1 or more) at the advance that takes bundle N+k into
B1, so each event of bundle N needs this many later bundles:

============================================================ =============
Event of bundle N                                            Later bundles
============================================================ =============
store performed in the data memory                           3
LD or RGET result written to bank B                          5
``seq_flag_valid`` strobe with the bundle's flags            5
MAC write to bank B                                          6
remote write in the destination's input register             6
============================================================ =============

A sequencer that waits for the flags of bundle N must send five more bundles,
NOP bundles if it has nothing else to issue. Before it goes idle it must send
six NOP bundles, so that every result, store and remote write of the last
bundle is complete. Until a store has been performed, a DMA read of the same
word returns the old data.

Flags
~~~~~

``seq_flag_valid`` is high for exactly one cycle for each accepted bundle, in
bundle order, in the first cycle of the step in which that bundle holds
position 6 of the pipeline (cycle 7 without stalls). ``seq_flag`` then holds
the bundle's four ALU flags. Between strobes ``seq_flag`` holds its last
value.

Stall
~~~~~

``seq_stall`` is a register, computed from the state of the previous cycle
and not from ``bundle_valid``. It is high in a cycle in which the block
cannot take a bundle:

* while the core reset closes the ports;
* when B0 keeps two bundles after the previous cycle's advance;
* when B0 keeps one bundle after the previous cycle's advance and the current
  cycle is a freeze cycle.

A bundle that arrives in the cycle before such a freeze is not counted, and
the second entry of B0 takes it. A single conflict in back-to-back traffic
therefore shows no stall, and the stall cycles that follow empty B0 again.
Over a long stream the number of stall cycles equals the number of freeze
cycles. Absent conflicts, DMA escalation and reset, ``seq_stall`` stays low
and one bundle is accepted in every cycle in which ``bundle_valid`` is
high.

Conflicts and freezes
~~~~~~~~~~~~~~~~~~~~~

A bundle has a remote-write conflict when two or more of its clusters send a
remote write to the same destination cluster, and an RGET conflict when two
or more of its clusters RGET from the same owner. For a bundle, ``kw`` is the
largest number of remote writes to one destination, less one, and ``kr`` is
the largest number of RGETs to one owner, less one (each is 0 without a
conflict).

The step in which a bundle holds position 7 is lengthened by its ``kw``
cycles, in which its remaining remote writes land one a cycle in ascending
source order. The step in which a bundle holds position 2 (D) is lengthened by
its ``kr`` cycles, in which each owner serves its requesters one a cycle in
ascending requester order. When both fall in one step, the remote writes land
first. A step therefore lasts at least ``1 + kw + kr`` cycles, and the
sequencer sees ``seq_stall`` high while it is lengthened. Freeze cycles never
change the result of any bundle.

DMA escalation adds single freeze cycles, described with the DMA port.

DMA port
--------

Transfers
~~~~~~~~~

A request is accepted at the end of a cycle in which ``dma_req_valid`` and
``dma_req_ready`` are high. A request may be changed or withdrawn until it is
accepted. Requests are performed one at a time in the order of acceptance.
Every accepted request, read or write, gets exactly one response, in the
order of acceptance. A response is taken at the end of a cycle in which
``dma_rsp_valid`` and ``dma_rsp_ready`` are high. Once ``dma_rsp_valid`` is
high, it and the response stay unchanged until the response is taken, or
until the port state is cleared in a core reset. ``dma_req_ready`` and
``dma_rsp_valid`` are register outputs and do not depend on inputs of the
same cycle. The block holds up to two requests in its request
buffer; a master that keeps ``dma_rsp_ready`` low stops further acceptance
once the responses fill the response buffer.

With ``dma_rsp_ready`` held high, every request is answered within 64 cycles
of its acceptance, whatever the bundle traffic.

Address map
~~~~~~~~~~~

=================== =================================================================
``dma_req_addr``    Target
=================== =================================================================
``0 c[1:0] b[7:0]`` cluster ``c`` data memory, words ``2b`` (bits 31:0) and
                    ``2b+1`` (bits 63:32)
``1 k x[7:0] h``    coefficient bank ``k``, word ``x``, bits ``64h+63:64h``
=================== =================================================================

A read of a coefficient word returns the addressed half. A write of half 0
(``h`` = 0) is only stored in the hub's gather register. A write of half 1
writes the whole 128-bit word, with the gather register as bits 63:0. Write
half 0 first, then half 1 of the same word; the gather register is shared by
both banks.

Core priority and wait bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core uses an SRAM only at an advance, so every SRAM is free in a cycle
without an advance. A DMA beat to a cluster is split into its two 32-bit
halves, and each half is performed in the first cycle in which its SRAM is
not used by the core. A half that has waited 8 cycles makes the top withhold
one advance, the escalation, so every half is performed at most 10 cycles
after it reaches its SRAM. Coefficient beats follow the same rule.

Order against core accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A DMA access and a core access to one SRAM are never performed in the same
cycle, so each takes effect whole, in the order in which they are performed.
That order depends on the bundle traffic and is free: a DMA write and a core
load or store of the same word, or a DMA write of a coefficient bank and a
bundle reading it, can take effect in either order unless the software
separates them. A DMA response is returned only after its access has been
performed, so a bundle accepted after the response of a DMA write sees the
new data.

APB registers
-------------

====== ========== ======= ==== ===============================================
Offset Name       Domain  Type Description
====== ========== ======= ==== ===============================================
0x000  ID         pclk    RO   0x50524631
0x004  SCRATCH    pclk    RW   Free for software
0x008  STATUS     pclk    RO   Bit 0: the core reset from E1 to R1, taken
                               into ``pclk`` by a two-flop synchronizer, so
                               a core reset shorter than one ``pclk`` period
                               may not show. Bits 31:1 read as 0
0x010  CTRL       clk     RW   Bit 0: counters enabled. Writing 1 to bit 1
                               clears all four counters; it reads as 0.
                               Bits 31:2 read as 0
0x014  BUNDLES    clk     RO   Accepted bundles while counting
0x018  STALLS     clk     RO   Cycles with ``seq_stall`` high while counting
0x01C  FREEZES    clk     RO   Freeze cycles (conflict or DMA escalation)
                               while counting, whether or not B0 holds a
                               bundle
0x020  DMABEATS   clk     RO   DMA responses taken while counting
====== ========== ======= ==== ===============================================

Counters are 32 bits and wrap. A write to a read-only register is ignored
without an error. An access to any other offset completes in its first
access cycle with ``pslverr`` high and ``prdata`` zero.

An access to a ``pclk`` register completes in its first access cycle (no wait
states). An access to a ``clk`` register crosses into the core domain by a
four-phase request and acknowledge, with the data held steady while it is
sampled, and completes in the access cycle after the acknowledge arrives,
within 6 ``pclk`` cycles, setup phase included. A read returns a single,
consistent value of the register. While STATUS bit 0 is 1, an access to a
``clk`` register completes within the same bound with ``pslverr`` high and
``prdata`` zero, and a request already in progress is abandoned. A write that
completes with ``pslverr`` may still take effect when the core reset ends.

Resets
------

Core reset
~~~~~~~~~~

``rst_n`` is synchronized into ``clk``, and the core reset acts only at
``clk`` edges, when it is asserted as well as when it is released. Counting
the first ``clk`` edge after a change of ``rst_n`` as the first, the core
reset acts at these edges:

===== ============================= ============================================
Event ``clk`` edge                  Effect
===== ============================= ============================================
E1    third after ``rst_n`` falls   The ports close: ``seq_stall`` goes high and
                                    ``dma_req_ready`` goes low, so no bundle and
                                    no DMA request is accepted from then on.
E2    fourth after ``rst_n`` falls  The logic behind the ports is reset.
R1    fifth after ``rst_n`` rises   The logic leaves reset.
R2    sixth after ``rst_n`` rises   The ports open again.
===== ============================= ============================================

If ``rst_n`` changes within the setup and hold window of a ``clk`` edge, that
edge may not count, and the events that follow the change come one edge
later. An access in the first cycle in which a port is open is taken
normally.

The core reset clears: the input buffer, every pipeline position (no bundle
held), the freeze control, ``seq_flag`` and ``seq_flag_valid``, the crossbar,
CTRL and the four counters, and the DMA port state as described below. It does
not clear the register files, the accumulators, the coefficient gather
register or any SRAM; their contents are undefined after power-up and are kept
through a core reset. A bundle accepted before E1 may be lost. Software must
treat the pipeline contents as lost.

Every DMA request accepted at E1 or earlier gets one response, in order,
unless the port state is cleared first. A request is performed whole or not at
all, so a write answered with an error has changed nothing, and one answered
without an error has been performed whole. The beat in flight at E1 is
completed and answered normally. Every other request that the block takes up
while the reset is held is not performed, and is answered with
``dma_rsp_error`` high and ``dma_rsp_rdata`` zero. After a reset that ends
first, the requests still queued are performed normally. The responses are
delivered as ``dma_rsp_ready`` allows, during the reset or after it. If R1
comes at the 15th ``clk`` edge after E2 or later, the DMA port state is
cleared at the 16th edge after E2, so a response that the master has not taken
by then is dropped, and so is a request not yet answered, which is then never
performed. At power-up, hold ``rst_n`` low for at least 16 ``clk`` cycles and
disregard the response channel until the ports open.

A write of coefficient half 1 takes the gather register as it stands when it
is performed. If half 0 is answered with an error, write both halves again.

APB reset
~~~~~~~~~

``presetn`` is synchronized into ``pclk`` and resets the APB domain alone. The
APB logic is reset at the third ``pclk`` edge after ``presetn`` falls. Drive
the setup phase of the first access no earlier than the cycle after the fourth
``pclk`` edge after ``presetn`` rises, so that the fifth edge or a later one
samples it. The synchronizer releases the APB logic at the fourth edge, and
the APB logic decodes only a setup phase, so an access whose setup phase is
sampled earlier is never answered and ``pready`` stays low until the next APB
reset. As for ``rst_n``, a change close to an edge can make both edges one
later. The reset clears the APB state machine, SCRATCH, and the ``pclk`` side
of the crossing. An access in progress is abandoned. A core-domain write whose
request has reached the core domain is performed; one that has not is lost.
The core domain keeps running and the bundle and DMA ports are not affected.

Partition ports
---------------

``picrite_cluster`` is placed four times. Every input is registered within
10 um of its pin, and every output comes from a register, so each
hub-to-cluster path is one cycle long and starts and ends at a register.

================ === ===== ============================================================
Port             Dir Width Description
================ === ===== ============================================================
clk              in  1     Core clock
core_reset       in  1     Reset request from the top, registered at the boundary
adv              in  1     Advance at the end of the next cycle, registered at the
                           boundary
slot_valid       in  1     B1 holds a bundle
slot_alu         in  40    B1's ALU slot for this cluster
slot_mac         in  27    B1's MAC slot
slot_lsu         in  30    B1's LSU slot
coef_word        in  128   Coefficient word of the bundle in E
rw_in_valid      in  1     Remote write, taken into the destination input register
rw_in_reg        in  5     Its bank-A index
rw_in_data       in  32    Its data
rr_in_valid      in  1     Remote read to serve in the next cycle
rr_in_reg        in  6     The register to read
rd_in_valid      in  1     RGET return data, taken into the return buffer
rd_in_data       in  32    Its data
dma_in_valid     in  1     One-cycle pulse: a DMA beat for this cluster
dma_in_write     in  1     Write
dma_in_row       in  8     SRAM row (beat address within the cluster)
dma_in_wdata     in  64    Write data, bits 31:0 to bank 0
rw_out_valid     out 1     Remote write of the bundle in position 5
rw_out_dest      out 2     Its destination cluster
rw_out_reg       out 5     Its bank-A index
rw_out_data      out 32    Its data
rr_out_data      out 32    Remote read port data, from the cycle after the serve
flag_out         out 1     ALU flag of the bundle in position 5
dma_out_done     out 1     One-cycle pulse: the beat has been performed
dma_out_rdata    out 64    Read data of the beat, valid with ``dma_out_done``
dma_out_urgent   out 1     One-cycle pulse: a half has waited 8 cycles
scan_en          in  1     Shift enable and clock-gate test enable
scan_in          in  4     Chain inputs
scan_out         out 4     Chain outputs, gated by ``scan_en``
================ === ===== ============================================================

Every input is taken at the end of the cycle in which it is presented. The
top computes ``adv`` and ``rr_in_*`` one cycle ahead, so the registered copies
inside each partition act in the same cycle as the hub's own copies. A remote
write presented on ``rw_in_*`` in cycle ``t`` is held in the destination input
register in cycle ``t+1`` and written into bank A at the end of that cycle. An
RGET served in cycle ``t`` (``rr_in_*`` presented in ``t-1``) is in
``rr_out_data`` in ``t+1``, is presented on the requester's ``rd_in_*`` in
``t+2`` and is in its return buffer from ``t+3``.
