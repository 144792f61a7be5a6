Picrite-RF plan
===============

Picrite-RF is the execution datapath of a base-station DSP core. It takes one
decoded VLIW bundle per cycle from the program sequencer and executes it on
four identical clusters, C0 to C3. Each cluster has an ALU, a dual 16x16 MAC
with two 40-bit accumulators, a load/store unit (LSU), a register file of
``NUM_REGS`` 32-bit registers with write specialization, and 512 words of data
memory in two 256x32 SRAMs. The top level holds the hub: the bundle input
buffer, the pipelined 4x4 crossbar between the clusters, two 256x128
coefficient SRAMs whose word is broadcast to every cluster, the DMA engine and
the APB register block.

The design is built in ASAP7 at 860.16 MHz (1162.5 ps). ``picrite_cluster``
is hardened once and placed four times in ``picrite``. The ports, the bundle
format and the visible timing are given in the interface document; this plan
gives the structure behind them and derives the main sizes and margins.

Pipeline
--------

Positions and steps
~~~~~~~~~~~~~~~~~~~

A bundle moves through eight positions. It moves one position at each
*advance*, the clock edge at which the bundle at the head of the input buffer
moves into B1. All positions move together, so the datapath has one stage
enable, ``adv``, for the hub and all four clusters.

======== =============================================================== =========
Position Registers that hold the bundle                                  Where
======== =============================================================== =========
P0       input buffer B0 (two entries), conflict check (``kw``, ``kr``)  top strip
P1       B1; coefficient SRAM address; RGET schedule                     hub
P2 (D)   instruction register; register read; remote read port serves    cluster
P3 (E)   operand registers; bypass; ALU; LSU address; MAC operand select cluster
P4 (M)   ALU result register; load capture; MAC product                  cluster
P5 (W)   LSU write data; MAC accumulate; source output register; flag    cluster
P6       MAC write data (accumulators); hub write register; top flag     both
P7       destination input register of a remote write                    cluster
======== =============================================================== =========

Without stalls, a bundle accepted at the end of cycle 0 is at position ``Pk``
in cycle ``k+1``. Because every advance takes a new bundle out of B0, the
pipeline does not drain when bundles stop. The sequencer sends NOP bundles
instead, as many as the interface document gives for the result it waits for.

The step and freeze control in the top decides, one cycle ahead, whether the
next cycle ends in an advance. It sends the decision to a register in the hub
and to a register at each partition's boundary, so the decision is applied in
the same cycle everywhere. With ``d`` the number of cycles already spent in
the current step (0 in the first cycle after an advance):

* ``work = kw(P7) + kr(P2)``, from the bundles that hold P7 and P2 in the
  step;
* the cycle ends in an advance when ``d >= work``, B0 holds a bundle and no
  escalation cycle is due;
* in cycle ``d < kw``, the hub lands the ``(d+2)``-th remote write (ascending
  source) for each destination that has one;
* in cycle ``d = kw + j``, each owner serves its ``j``-th RGET requester
  (ascending requester, from 0).

``d`` saturates at 7, so no transfer repeats while the step waits for a
bundle. ``seq_stall`` for the next cycle is set when B0 will hold two bundles,
or one bundle that cannot advance in the next cycle because of a freeze; it
is computed from registered state alone, and the second entry of B0 takes a
bundle that arrives while the stall rises.

Register file
~~~~~~~~~~~~~

The registers are flip-flops, each with its own clock gate enabled by either
of its two write enables, so no register needs a hold multiplexer. Bank A
(the lower half) is written by the ALU port and the remote port, bank B by the
MAC port and the LSU port. The local ports write only at an advance. The
remote port writes in every cycle in which the destination input register
holds a transfer that arrived at the previous edge. When both ports of a bank
write one register in one cycle, the ALU port wins over the remote port and
the LSU port wins over the MAC port, because their data belong to the later
bundle.

Seven read ports read any register: ALU A and B, MAC A and B, LSU base and
store data in D, and the remote read port. Every read port is followed by the
same four-source bypass, in this priority:

1. ALU result register (P4), when it writes a bank-A register;
2. LSU write data (P5), when it writes a bank-B register;
3. MAC write data (P6), when it writes a bank-B register;
4. destination input register (P7), when it holds a transfer.

A read in D therefore returns the register as it stands after every write of
the current step, which is what the operand registers take at the advance.
In E the operand registers pass through the same bypass, now with the
results of the next older bundles. In a cycle without an advance in which the
destination input register holds a transfer, each operand register reloads
its own bypassed value, so serialized remote writes that land during a
lengthened step reach the bundle in E. This is the only case in which an
operand changes during a step.

The remote read port reads the register named by ``rr_in_reg`` through the
same bypass and registers the result in the owner's output register. Because
every serve of a step comes after that step's remote writes and before its
advance, every requester of one bundle reads the same state of the owner.

ALU
~~~

The ALU reads its bypassed operands in E and writes the ALU result register
at the advance. The flag (result nonzero) follows the result. A remote write
takes the result from the ALU result register into the source output
register at the next advance.

MAC
~~~

======== =====================================================================
Position MAC work
======== =====================================================================
E        bypassed sources split into 16-bit halves, registered at the advance
M        coefficient lane select (the cluster's coefficient register is loaded
         at the advance into M), two 16x16 signed products, registered
W        40-bit accumulate, accumulator registers updated at the advance
P6       the accumulators are the MAC write data; bank B is written at the
         advance when ``wb`` is set
======== =====================================================================

LSU and data memory
~~~~~~~~~~~~~~~~~~~

In E the LSU adds the bypassed base and the offset and presents the address
(and store data) to the selected SRAM, which performs the access at the
advance. The SRAM output is valid only in the cycle after a read (the macro
drives unknown data after a cycle without an access), so a load capture
register takes it in that cycle whatever happens to the advance. At the
advance into W, the LSU write data register takes the SRAM output in the
first cycle after the read, or the capture register later.

RGET returns arrive in a four-entry return buffer at the requester's boundary
and are taken in bundle order: in W, the LSU write data of an RGET is the
oldest entry, which is then released at the advance. Four entries cover every
bundle that can have been served but not yet written (the bundles in D, E, M
and W). An RGET result is written into bank B at the same position as a load,
so the LSU write port never has two writers.

Crossbar
~~~~~~~~

The write network carries at most one remote write per source per bundle:
the source output register (P5, partition boundary), the hub write register
for each source (P6), and the destination input register (P7, partition
boundary). At the advance from P6 to P7 the hub sends, for each destination,
the remote write from the lowest-numbered source, and moves the others into a
spill register for each source. In the first ``kw`` cycles of the next step it
sends the spilled ones, one a cycle per destination, in ascending source
order. Stage registers of the write network load only at an advance, so a
remote write reaches its consumers at an exact bundle distance.

The read network is not stage-enabled, because each serve happens in a cycle
that the schedule fixes. The hub keeps the RGET fields of the bundle in D,
presents each owner with the request that it serves in the next cycle, keeps a
tag of the requester, and routes the owner's output register to the
requester's hub read register in the next cycle, and from there to the
requester's return buffer. Serve to return buffer takes three edges.

Coefficient memory
~~~~~~~~~~~~~~~~~~

B1 addresses the coefficient bank at the advance that moves the bundle into
D. A capture register in the hub takes the SRAM output in the following cycle.
At the advance into E the hub's coefficient register takes the SRAM output or
the capture register (zero when the bundle's ``enable`` is 0), and drives the
128-bit broadcast. Each cluster registers the word at its boundary at the
advance into M.

Flags and stall
~~~~~~~~~~~~~~~

Each cluster's flag register (P5) feeds the top's flag register (P6) at the
advance. ``seq_flag_valid`` is high in the first cycle after an advance that
moved a bundle into P6. The stall, flag and bundle registers sit in the strip
between C1 and the notch, next to the sequencer pins.

DMA
---

Requests enter a two-entry request buffer at the hub's south edge.
``dma_req_ready`` is high when the buffer has a free entry after this cycle's
dispatch, computed from registered state. The engine takes one beat at a
time from the buffer:

* a cluster beat goes to the cluster as a one-cycle pulse on ``dma_in_*``;
  the cluster holds each half in a slot for its SRAM, performs it in the first
  cycle in which that SRAM is not used by the core (no advance, or an advance
  whose E bundle does not access that SRAM), and pulses ``dma_out_done`` when
  both halves are done;
* a coefficient beat is performed by the hub in the first cycle in which the
  coefficient bank is not read by B1 at an advance.

A slot that has waited 8 cycles pulses ``dma_out_urgent`` (the hub's own
coefficient slot does the same internally). The step control then withholds
the advance in the cycle after next, in which the SRAM is free. Each beat's
response (read data, or zero for a write) enters the response buffer, which
has room for every beat in flight, and leaves in order through
``dma_rsp_valid``. The engine does not start a beat whose response would not
fit in the response buffer.

The worst-case wait of a half is 8 cycles before escalation and 2 more to the
freeze cycle, so a half is performed at most 10 cycles after it reaches its
slot. A beat to a cluster therefore completes in at most about 16 cycles, and
with two requests queued ahead of it a request is answered within 64 cycles,
the bound given in the interface document.

Resets
------

``rst_n`` enters a reset synchronizer in the ``clk`` domain, and ``presetn``
one in the ``pclk`` domain. Each synchronizer has four flip-flops in a row.
The first two assert at once when the reset input falls and release on the
second edge after it rises. The last two have no reset and retime the
assertion onto the clock. The third can go metastable when the reset asserts
and is given a full cycle to settle. The first two stages of both
synchronizers are the only flip-flops with an asynchronous reset.
``scan_mode`` acts after the last stage and holds both synchronized resets
inactive.

The reset request is therefore synchronous in assertion as well as in release
before it fans out. This matters because several registers sample it at the
same edge, and a request that changed just before that edge could be taken by
one register and missed by another, which would leave a port open for a
cycle while the logic behind it is in reset. The retiming delays both the
assertion and the release by two cycles.

The core reset request is the inverted synchronizer output. It is registered
at the same edge in the hub and at each partition's boundary (``core_reset``),
and that register is the synchronous reset of the logic behind it. The port
close register takes the request or the hub's reset register, so it closes
the ports at the same edge as the reset register is set, and opens them one
edge after the reset register clears. The DMA ready register is closed by the
same signal. This gives the order in the interface document: ports close at
E1, logic reset at E2, logic leaves reset at R1, ports open at R2.

The DMA engine, its buffers and slots are not cleared by the core reset
directly, so that a request is performed whole or not at all. The engine
starts no beat after E1 while the reset is held. The beat in flight at E1
completes and is answered normally. After E2 the core uses no SRAM, so its
halves, or its coefficient access, are performed by the first edge after E2,
and its response enters the response buffer by the third. A request that
reaches the head of the request buffer while the reset is held and no beat
is in flight is answered with an error response and never started. After a
reset that ends first, the requests still queued are performed normally.
Each partition's DMA slots take the beat from its ``dma_in_*`` pulse and
drive ``dma_out_*`` from their own registers, so no register on that path is
reset by ``core_reset``.

A 16-bit shift register takes the hub's reset register at every edge and
clears the engine, both buffers and the coefficient slot at the edge after it
is full, which is the 16th edge after E2 if R1 comes at the 15th edge after
E2 or later. Each partition's slots have a shift register of their own, fed
by the partition's ``core_reset`` register, which is set at the same edge as
the hub's, so they clear at the same edge. The clear also gives all of them a
defined state after power-up, and comes long after the beat in flight has
completed. If R1 comes exactly at the 15th edge after E2, the clear acts at
R2, before a request can be accepted. The engine starts no beat in the
cycle before it, and the ready register, loaded at that edge, counts the
emptied buffer, so the port takes a request in its first open cycle.

The core reset state is carried into ``pclk`` by a two-flop synchronizer
(STATUS bit 0). APB accesses to core-domain registers use a four-phase
handshake with a request synchronizer into ``clk`` and an acknowledge
synchronizer back into ``pclk``. The core side holds the read data in a
register from the acknowledge until the request falls.

Clocks
------

``clk`` enters on the west edge and runs on a top trunk on M6 and M7 at double
spacing to the four partition clock pins, the hub and the strip. Inside a
partition the trunk is on M5 and M6. The insertion budget is 300 ps in the top
to each partition clock pin and 260 ps inside the partition, against the
specification's 595 ps through the hierarchy, and 50 ps of skew inside a
partition against 100 ps over every register of the block. The top's own
registers are balanced to the mean arrival at the partitions' registers.

Clock gating uses the kit's ICG cell behind the wrapper
``picrite_clock_gate``, with its test enable on ``scan_en``. The stage
registers of each position share a clock gate enabled by ``adv``, and each
register of the register file has its own.

Every register but the reset synchronizers is a scan flip-flop. Each
partition has four chains. The top has three chains of ``clk`` registers and
one of ``pclk`` registers, so no chain crosses a domain and no lockup latch
is needed. ``scan_out`` is gated by ``scan_en``.

Floorplan
---------

The die is a 1.5:1 rectangle with its north-east corner notched, 35% of the
width by 40% of the height, for the sequencer. The west 65% of the width is
split into four quadrants by channels of at most 12 um. C0 (south-west), C2
(north-west) and C3 (north-east) are placed in R0, the hub takes the
south-east quadrant, and C1 sits below the notch in MY, with a strip of about
28 um between C1 and the notch for B0, the stall and the flag registers. A
channel of 12 um continues north between C3 and the notch's west edge, where
the bundle pins enter.

Each partition has all its ports on the southern half of its east edge in R0,
so the four port groups face the four corners of the hub. Inside a partition
the register file sits next to the port corner, the two SRAMs sit flush with
the west edge, and the LSU lies between them.

The hub holds B1 and the crossbar in its middle and the two coefficient SRAMs
apart in its west and east thirds, with their pins towards the broadcast
registers. The DMA buffers lie along the south edge. APB, clocks and scan
enter on the west edge and run east along the central channel. The bundle and
sequencer pins sit on the notch's west and south edges in the sequencer pin
order, ``flow/picrite.pins``.

Partitions route on M1 to M6, the top on M1 to M7, and M8 and M9 carry power
only. Both levels count their reserved tracks from their own die's corner, so
a partition origin must lie a multiple of four M5 pitches (0.192 um) in x and
four M6 pitches (0.256 um) in y from the top's die corner, and the top's rules
check fails on any partition reserved track that misses a top reserved track.
The top snaps the origins to 0.192 um and 0.768 um, which also keeps the
partitions' M4 pins on the top's tracks. A partition's width is a whole number
of four M5 pitches, and its reserved M5 tracks are symmetric about its vertical
centre line, so the MY copy keeps them on the block-wide grid.

Manufacturability rules
-----------------------

``flow/rules.tcl`` applies the SoC's rules on top of the installed kit at
build time and only tightens it:

* clock nets above the leaf level get a non-default rule at double spacing
  and the layers M5 and M6 in a partition, M6 and M7 in the top;
* scan flip-flops, clock gates and every cell with six or more signal pins
  get one site of padding on each side;
* one track in four on M5 and M6 carries a routing blockage across the whole
  block, and power straps avoid those tracks.

Power
-----

A partition's grid is M1 and M2 rails with M5 and M6 straps, and its supply
pins are its M6 straps. The top adds M8 and M9 straps over the whole die,
joins the partitions' M6 pins through M7, and is fed on M9 at the SoC's bump
sites, taken as every 50 um for each rail. The 3% static drop is shared as
0.5% inside a partition and 2.5% in the top. Estimates use 2 mW per 256x32
macro and 5 mW per 256x128 macro at SS, 0.63 V, 100 C.

Budgets
-------

================ ======================================== ========================
Item             Partition                                Top
================ ======================================== ========================
cells            planned 26,000 (ceiling 52,000)          planned 12,000 of its
                                                          own (ceiling 24,000)
routing layers   M1 to M6                                 M1 to M7
clock            260 ps insertion, 50 ps skew             300 ps to partition
                                                          pins, 100 ps skew overall
static drop      0.5%                                     2.5%
================ ======================================== ========================

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every path between the hub and a partition starts and ends at a register, so
a hub-to-cluster hop is one cycle. The top side, from its register to the
partition pin, gets 75% of the period (872 ps), and the partition side, from
its pin to the boundary register, the remaining 25% less the uncertainty. The
partition's SDC therefore sets an input delay of 872 ps on every data input
and an output delay of 872 ps on every output, both against the mean clock
arrival.

Top port budgets
~~~~~~~~~~~~~~~~

These are the specification's: 465 ps on bundle inputs, 520 ps on stall and
flag outputs, 620 ps on the DMA port in and out, and 4 ns on APB, with 35 ps
setup and 10 ps hold uncertainty and 5% OCV at SS. In shift mode every port
has 4 ns of its 10 ns period. Each port is driven by ``BUFx4_ASAP7_75t_L``
and loaded with 5 fF.

Sizing
~~~~~~

``NUM_REGS`` was set at the first synthesis to the value that brings the
partition nearest its planned 26,000 cells. At 32, 28 and 24 registers the
partition synthesized to 29,794, 28,428 and 26,425 cells, so ``NUM_REGS`` is
24 (run ``synth-sizing``).

The partition's core follows from its cell and macro area at the
specification's 48% utilization of the final database. Scan, the clock tree,
timing repair and the ECO add cells after the floorplan, so the core is sized
with the growth measured from the floorplan's netlist to the final database
of run ``eco-cluster-1`` (3,748.7 to 3,933.6 um2, 4.93%):

* cell and macro area after the scan flop swap: 3,748.7 um2;
* core area: 3,748.7 x 1.0493 / 0.48 = 8,195 um2, built as 90.342 x
  90.720 um (the height a whole number of row pairs);
* die 92.544 x 92.880 um with a margin of 1.08 um, whose width is 482 groups
  of four M5 pitches (0.192 um), so the mirrored copy keeps the reserved
  tracks on the top's grid; 8,595 um2 against the goal of 8,800 um2.

The top's outline follows from the partition. The die is a 1.5:1 rectangle
two partitions high, with three plain bands of at most 12 um across its
height: the south edge, the central channel and the north edge. Partition
origins step by 0.768 um in y (three periods of the reserved M6 tracks, on the
partition pins' M4 grid) and by 0.192 um in x.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Height
     - 2 x 92.880 + 3 x 11.808, as 287 steps of 0.768 um
     - 220.416 um
   * - Width
     - 1.5 x 220.416
     - 330.624 um
   * - South band, central channel, north band
     - origins at 11.520 and 115.968 um
     - 11.520, 11.568, 11.568 um
   * - Notch
     - 35% x 40%, from (214.906, 132.250)
     - 115.718 x 88.166 um
   * - West band
     - 214.906 - 12 - 2 x 92.544 - 11.904, snapped up
     - 5.952 um
   * - Channel between the west and east columns
     - 12, snapped down
     - 11.904 um
   * - Channel between C3 and the notch
     - 214.906 - 110.400 - 92.544
     - 11.962 um
   * - Strip under the notch, above C1
     - 132.250 - 11.520 - 92.880
     - 27.850 um
   * - Band east of C1
     - 330.624 - 214.848 - 92.544
     - 23.232 um
   * - Bounding box
     - 330.624 x 220.416
     - 72,875 um2 against the goal of 75,000 um2

A taller die than 220.416 um leaves one of the three bands over 12 um once the
origins snap, and the width follows from the height. The west part's columns
sit as far east as the channel along the notch's west edge allows, since the
bundle wires run down that channel from their pins and the west band holds
only pins. A first placement with the columns centred left that channel
9.1 um wide, packed it with the input buffer's registers, and took the global
router 21 minutes to clear, with the clock rule dropped from the trunk to
the partitions. The band east of C1 holds only pins and the top's straps.

Clock insertion is budgeted as 300 ps in the top to each partition clock pin
and 260 ps inside the partition, 560 ps in all against the specification's
595 ps, which leaves 35 ps for the difference between the partition's timing
model and its routed tree. Skew is 50 ps inside a partition against 100 ps
over every register of the block.

The static drop of 3% of 0.63 V (18.9 mV) is shared as 0.5% (3.15 mV) inside
a partition and 2.5% (15.75 mV) in the top, because the drops of the two
levels add at a partition's cells.
