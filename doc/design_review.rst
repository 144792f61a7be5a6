Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. Each row
below is one failing case, the fix now in the plan and the interface
document, and the run that covers it. Rows R12 to R17 come from a second
review of the plan, made after the RTL was written. Each of its cases was
turned into a directed test or check and run on the design. Rows R18 to
R22 come from a review of the core reset's DMA handling, made after it was
changed so that each request is performed whole or not at all. The runs are the
testbench runs of ``tb/picrite_tb.sv`` (named by their plusargs) and the flow
and sign-off runs recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - C0 loads r20 in bundle N; bank B takes it at the end of cycle 6, when
       N+3 reads r20 in D and gets the old value, while the bypass in E
       already holds N+1's data. The same gap hits remote writes and ALU
       chains at distance 2.
     - serious
     - Every read port, the remote read port included, is followed by one
       four-source bypass (ALU P4, LSU P5, MAC P6, remote P7), so a D read
       returns the register after every write of the step. E passes the
       operands through the same bypass. Each producer has one fixed first
       consumer distance (interface document, bundle timing).
     - ``+test=bypass``: every producer to every operand input, the remote
       read port included, at every distance from 1 to the latency plus 2.
   * - R2
     - N-1 has C3 to C2.r5; N has C0 to C2.r3 and C1 to C2.r4. A bubble
       after N lets N+2 in C2 read the new r5 one bundle early, and a local
       write to r5 by N+1 changes order against the remote write. A cycle
       with ``bundle_valid`` low did the same.
     - serious
     - The datapath advances one step per accepted bundle; empty cycles and
       freezes hold every stage of the hub and all clusters. Only the
       serialized remote writes move during a freeze, and operand registers
       in E reload through the bypass while they land. Latencies are exact in
       bundles.
     - ``+test=conflicts``: this case against the reference model, 2-, 3- and
       4-way conflicts, back-to-back conflicting bundles and
       ``bundle_valid`` gaps, each with reads at every distance.
   * - R3
     - C0 and C1 RGET C2.r5 in N while C2's N-1 writes r5. Slot 0 reads the
       old value and slot 1 the new one; with three requesters slot 2 sees
       C2's own bundle-N result.
     - serious
     - The RGET freeze lengthens the step in which the bundle is in D; all
       serves come after that step's remote writes and before its advance,
       so every requester reads one state of the owner. The distance from an
       owner's write to an RGET is fixed per unit (interface document).
     - ``+test=rget``: 2-, 3- and 4-way RGETs of one register while the owner
       writes it in N-2, N-1 and N.
   * - R4
     - Every cluster streams loads and stores on alternating SRAMs; a 64-bit
       beat needs both SRAMs in one cycle and the core has priority, so the
       beat never issues. A loop reading one coefficient bank every bundle
       starves DMA to that bank.
     - serious
     - Beats are split into 32-bit halves, each performed in the first cycle
       its SRAM is idle. A half that has waited 8 cycles makes the top
       withhold one advance, so a half waits at most 10 cycles and a request
       is answered within 64 cycles.
     - ``+test=dma``: DMA into every memory during the sustained workload,
       with an assertion on the 64-cycle bound.
   * - R5
     - 620 ps in plus 620 ps out plus 35 ps of uncertainty is 1,275 ps
       against 1,162.5 ps, so a ready that depends on the incoming request
       misses with no logic at all.
     - serious
     - ``dma_req_ready`` and ``dma_rsp_valid`` are register outputs. Requests
       enter a two-entry buffer at the hub's south edge, and the response
       buffer has room for every beat in flight.
     - The top's timing run on the ``dma_*`` budgets; ``+test=dma`` with the
       master holding ``dma_rsp_ready`` low.
   * - R6
     - ``rst_n`` falls while bundles and DMA reads stream. The registered
       ``seq_stall`` rises only at the edge that also clears B0, so a bundle
       the sequencer counted as accepted is lost, and an accepted DMA read
       never gets a response.
     - serious
     - The ports close at the first edge after the synchronizer asserts and
       the logic resets one edge later; on release the logic leaves reset
       first and the ports open one edge later. Every accepted DMA request
       gets a response, with an error flag when its data was lost. The
       synchronizer flops are the only non-scan flops, and ``scan_mode``
       holds the synchronized resets inactive.
     - ``+test=core_reset``: ``rst_n`` alone in mid-traffic with bundles and
       DMA reads in flight, and a bundle and a DMA access in the first cycle
       after the ports open.
   * - R7
     - The SoC holds ``rst_n`` and reads a core-domain status register over
       APB; the core side never answers, which hangs the APB. A 16-bit
       counter crossing bit by bit from 0x00FF to 0x0100 reads as 0x01FF or
       0x0000.
     - serious
     - The core reset is synchronized into ``pclk``; during it, core-domain
       accesses complete with ``pslverr`` high and ``prdata`` zero, and a
       handshake in progress is abandoned. Multi-bit values cross by a
       four-phase request and acknowledge with held data. The interface
       document lists each register's domain and what each reset clears.
     - ``+test=apb``: APB reads while ``rst_n`` is held and across its
       edges, ``presetn`` alone in mid-traffic, and counter reads while the
       counters run.
   * - R8
     - At 330 x 220 um the west part leaves 2.5 um for the notch-edge pins,
       and above C3 the top has no horizontal layer. The south leg of the
       port group lay on the die's south edge, out of the top's reach.
     - serious
     - All partition ports on the southern half of the east edge (R0); a
       channel of at most 12 um along the notch's west edge; the die sized
       from the synthesized partition; partition origins on the top's M5 and
       M6 grid; reserved M5 tracks symmetric for the MY copy; no copy flipped
       in y.
     - The first floorplans of both levels, checked by ``signoff run --early``
       and ``scripts/check_floorplan.py``.
   * - R9
     - A 256x128 macro draws 5 mW over 1,404 um2. A 50 um bump cell holding
       one SRAM and hub logic draws about 6 mW, so the top would need about
       2% of drop against a 2% share.
     - serious
     - The drop is shared as 0.5% in a partition and 2.5% in the top, the two
       coefficient SRAMs sit apart in the hub with straps over them, and the
       bumps are modelled by their pad footprints.
     - The ir check of each level in the release runs ``clean-8`` and
       ``clean-10``, the same in both: the partition drops 0.25% on VDD and
       0.27% on VSS, the top 2.02% on VDD and 2.46% on VSS (2.54% on VDD in ``eco-top-2``, before the M8
       straps reached the M7 strap along the notch; ``runs/release.rst``).
   * - R10
     - The cell ceilings of 52,000 and 24,000 with the 1.5 ratio pass a
       78,000-cell partition.
     - minor
     - Kept as a ceiling against gross growth. The design is held to the
       estimate by ``NUM_REGS`` and the count is recorded in the run table.
     - First synthesis of each level, recorded in ``runs/``.
   * - R11
     - The sign-off figures for latency, skew and utilization count one
       level's registers or the bounding box, so none holds the 595 ps,
       100 ps and 48% targets through the hierarchy.
     - minor
     - The project's own scripts measure insertion and skew flat through the
       hierarchy and utilization on the core, each under its own key in
       ``signoff/pending`` until met.
     - ``scripts/targets.py`` for utilization (48.11% on the final
       partition database) and ``scripts/flat_timing.tcl`` for insertion
       and skew through the hierarchy (412.8 ps and 73.6 ps at SS over
       10,811 registers), both on the routed databases of the release run
       ``clean-10``.
   * - R12
     - N has C0 to C2.r1 and C1 to C2.r2 (``kw`` = 1). M reads r1 in C2 and
       is held in E by that freeze. If its operand kept the value bypassed
       at the first cycle of the step, the input register would offer only
       r2 when M finally advances, and M would compute with the old r1.
     - serious
     - None needed. In a cycle without an advance in which the destination
       input register holds a transfer, every operand register reloads its
       own bypassed value (plan, register file), so each serialized write
       reaches the held bundle.
     - ``+test=review``: readers of each written register in N+3 to N+5
       through the ALU, MAC and store data, with ``kw`` of 1 and 2, back to
       back and with gaps. N+4, held in the lengthened step, reads the new
       value in every operand.
   * - R13
     - A load's SRAM output is valid in a freeze cycle, and a DMA read of
       the same SRAM waiting in its slot is performed in that cycle. If the
       load took the SRAM output at the later advance, it would write the
       DMA word. The coefficient read of a MAC bundle has the same hazard.
     - serious
     - None needed. The load capture register and the hub's coefficient
       capture register take the SRAM output in the cycle after the read
       whatever the advance does, and the later advance takes the capture
       register.
     - ``+test=review``: the DMA request swept around a load and a MULC
       bundle, held by escalation, RGET and remote-write conflicts and
       bundle gaps, with 195 sweep points at which the DMA read was
       performed in the held cycle.
   * - R14
     - The sequencer lowers ``bundle_valid`` after a compare to wait for its
       flag. The datapath advances only when a bundle is accepted, so the
       flag never comes and both sides wait. A final store or RGET is never
       performed.
     - serious
     - The interface document states the number of later bundles each event
       needs (three for a store, five for a flag, six for every result) and
       that the sequencer sends NOP bundles to drain the pipeline.
     - ``+test=review``: no strobe during idle gaps, the strobe exactly after
       the fifth NOP, and a store and an RGET followed by two, three and
       five NOPs with gaps.
   * - R15
     - N has C0 to C2.r1 and C1 to C2.r2; M, in D in the step in which N's
       writes land, has C0 and C3 RGET C2.r2. If the serves started before
       the second write landed, the two requesters would see different
       values of r2.
     - serious
     - None needed. The step control lands the remote writes in the first
       ``kw`` cycles and serves the RGETs after them, and the step lasts
       ``kw + kr`` extra cycles (plan, positions and steps).
     - ``+test=review``: both requesters read the new r2, ``seq_stall`` is
       high for exactly the ``kw + kr`` freeze cycles, with variants at
       ``kw`` = ``kr`` = 2 and RGETs one bundle earlier and later.
   * - R16
     - ``rst_n`` falls just before a ``clk`` edge. The synchronizer output
       asserts between edges, and the hub's reset register, the partitions'
       ``core_reset`` registers and the port registers sample it at one
       edge, so one can take it while another misses it. A DMA request is
       then accepted while the logic behind the port is in reset.
     - serious
     - Each reset synchronizer has two more flip-flops without reset, so
       the reset request changes only at clock edges before it fans out.
       Every reset edge moves two cycles later.
     - ``scripts/reset_sim.sh``: the edge check drops and raises ``rst_n``
       and ``presetn`` at 14 offsets and checks that each request changes
       only at a clock edge and that no port is open while the logic is in
       reset. It fails on the former structure
       (``tests/cases/reset_edge_bad.sh``).
   * - R17
     - A partition origin on the top's M5 track grid but one track off a
       multiple of four puts that partition's reserved tracks one track off
       the block-wide ones. Both levels' rules checks still pass, but the
       SoC's routes over that partition are blocked.
     - serious
     - None needed in the floorplan, which already snaps every origin to four
       M5 pitches in x and twelve M6 pitches in y, and the C1 copy in MY
       keeps its pattern. The rule is now stated in the plan, and the top's
       rules check maps every partition's reserved tracks into top
       coordinates and counts those that miss a top reserved track.
     - ``scripts/rules_check.tcl`` at the top: a small top with one
       partition shifted by one M5 and one M6 track fails with 180
       misaligned tracks (``tests/cases/rules_bad.sh``).
   * - R18
     - ``rst_n`` is low across one edge while a beat is in flight and two
       requests are queued. R1 comes before the beat's response, and the
       plan said neither when the engine starts again nor what becomes of
       the queued requests, so a coefficient half 0 could be answered with
       an error and its half 1 then written with the old gather register.
     - serious
     - The plan and the interface state that the engine starts no beat
       while the reset is held, that requests still queued after a reset
       that ends first are performed normally, that responses may come after
       the reset, and that a pair whose half 0 got an error is written again.
     - ``+test=dma_reset``: resets held 1 to 27 cycles round the acceptance
       of cluster and coefficient half-1 writes, 1,104 points, with the
       responses of a short reset allowed after it.
   * - R19
     - The plan exempted only the engine and the slots from the core reset.
       Read literally, the partition's ``dma_in_*`` and ``dma_out_*``
       registers are reset from E2 to R1, so a beat in flight at E1 is lost
       and its request gets no response.
     - serious
     - None needed in the RTL: the slots are the registers that take
       ``dma_in_*`` and drive ``dma_out_*``, and only the port clear resets
       them. The plan now says so.
     - ``+test=dma_reset``: 404 of 552 writes in flight or queued at the
       reset are answered without an error and read back whole.
   * - R20
     - The request buffer is full and its head starts at E1. If the ready
       register counted that start, a request accepted at E1 would find no
       entry.
     - no fault
     - None needed: the ready register counts pops, not starts, so a request
       accepted at E1 always has an entry. The interface now says that a
       request accepted at E1 or earlier is answered.
     - ``+test=dma_reset``: offsets from 2 cycles before the acceptance;
       ``+test=core_reset`` asserts ``rst_n`` in the cycle that accepts a
       request.
   * - R21
     - The plan gave no edge for the port clear. With R1 exactly 15 edges
       after E2 the clear acts at R2, and the engine could start a queued
       request in the cycle before it, which the clear would then drop after
       the beat had gone to a cluster.
     - minor
     - The engine starts no beat in a cycle in which the clear is due, and
       the plan and the interface give the clear's edge and what it drops.
     - ``+test=dma_reset``: 280 points hold ``dma_rsp_ready`` low through
       the reset with R1 at the 13th to 17th edge after E2. A copy without
       the engine's ``~clear`` on its start fails 8 of them. They also found
       the port refusing a request in its first open cycle after a clear at
       R2, fixed in 5628b29.
   * - R22
     - The interface listed the DMA engine among what the core reset clears,
       spoke of a read whose data was lost, and gave no rule for a
       coefficient pair split by the reset.
     - minor
     - The interface's Core reset section now follows the new mechanism.
     - Document change; the pair rule rests on ``+test=dma_reset``'s
       coefficient points, which check the gather register kept through
       the reset.
