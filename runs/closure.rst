Partition to GDS and its first sign-off
=======================================

Runs ``route-cluster-2`` (commit b9f32e7) and ``route-cluster-3`` (commit
named in the run table), 8 threads, from an empty build folder.

First routed partition
----------------------

``route-cluster-2`` took the partition from synthesis to GDS in about 45
minutes: placement 205 s, scan 35 s, clock tree 112 s, global route 83 s,
detailed route 30 minutes to zero violations, then fill, final and GDS. The
final stage reported, with extracted parasitics::

  final: clock clk at ss: 2073 registers, insertion 219.1 ps, earliest 194.4 ps, mean 207.4 ps, skew 24.7 ps
  final: func setup WNS 14.9 ps at SS, TNS 0.0 ps; hold WNS 2.7 ps at FF, 25.9 ps at SS

The full ``signoff run`` of that database passed 21 groups, slack, clocks,
equivalence, crossings, bench, gate simulation, coverage, mutants, power and
DRC among them, and failed these:

=========== ================================================================
Group       Cause
=========== ================================================================
grid, lvs,  ``hold3724``, a hold buffer added at global route, stood in R0 in
routing, ir an MX row, so its rails shorted VDD to VSS. ``check_placement``
            does not check orientation.
electrical  ``dma_in_valid``, ``rd_in_valid`` and ``rw_in_valid`` reach clock
            gate enables and control gates with no buffer after the port.
structure   ``slot_lsu[29:28]``, the RGET owner field, is unread in the
            partition.
record      no row in ``runs/signoff.csv`` yet.
=========== ================================================================

The rules check failed on 112 clock segments below M5 on 30 nets above the
leaf level, most of them the root nets of the register file's gated clocks
(``clknet_0_regfile.gen_register[N].gate.gated_clk``), with runs of up to
20 um on M4. The global route's guides for those nets are on M5 and M6; the
detailed router left them. No cell was unpadded and no signal wire lay on a
reserved track.

Fixes
-----

* ``flow/grt.tcl`` sets every cell's orientation to its row's after the
  incremental legalization, keeping the cell's place (``setOrient`` alone
  keeps the origin and dropped four cells by a row, which the fill stage then
  reported as overlaps, DPL-0033), and routes the whole block again.
* ``flow/place.tcl`` puts a buffer after each input that meets logic before
  global placement (six inputs).
* ``signoff/picrite_cluster.toml`` allows the unread owner field, with its
  reason.

Attempts on the clock layers
----------------------------

Two attempts on copies of the routed database did not help:

=============================================== ======================
Attempt                                         Clock segments below M5
=============================================== ======================
as routed                                       112
the 19 worst nets' wires dropped and routed     138
again alone on their guides
the 30 nets given a rule with triple width on   not converged: 1,747
M2 to M4, wires dropped and routed again        violations after three
                                                passes, stopped
=============================================== ======================

The miss stays open in ``signoff/pending`` (``rules_check``).

ECO stage
---------

The ECO stage as first written extracted parasitics in its own session and
then routed the changed nets. The router then reported 1.2 million violations
on the first pass, as if every net had a second copy, and the run was
stopped. A probe on the unchanged routed database, with the guides of every
routed net cleared and one net's wires dropped, ended its first passes with
four violations, so ``flow/eco.tcl`` now repairs timing only from a sign-off
SPEF (``ECO_SPEF``), clears the guides of the nets that keep their wires, and
routes again the nets that the router's report names.

Top on the first routed partition
---------------------------------

``route-top-1`` built the top against the abstract and timing views of
``route-cluster-2``, with the reset synchronizer and floorplan check of
4d9447a. The clock tree met its budget at SS, taken at each register midway
between early and late arrival::

  cts: balanced at ss: partition pins 191.6/191.5/191.5/185.4 ps, partition registers 397.4 ps (insertion 207.4), top registers 399.9 ps (383.5 to 426.2)
  cts: balanced at ff: partition pins 149.8/149.7/149.7/143.8 ps, partition registers 269.9 ps (insertion 121.7), top registers 244.5 ps (234.2 to 261.2)

Global route had no overflow (10.1% of the resources), and with its
parasitics the worst setup slack was +23.1 ps and the worst hold slack
+10.0 ps. Detailed route did not converge:

=============================== ==========
Pass                            Violations
=============================== ==========
initial route                   14,851
optimization 3                  1,323
optimization 10                 179
optimization 20                 53
optimization 39                 12
=============================== ==========

From the tenth pass on, every violation lay within 5 um of C3's south-east
corner (x 205 to 210 um, y 120 to 125 um), where the first of C3's 52 port
pins sit 1.1 um above its bottom edge, 0.096 um apart, and where the top's
wires from the hub turn round the corner into the channel. The run was
stopped after 39 passes (about three hours) to give the machine to the
partition, because the top has to be built again on the final partition
anyway. The top's GDS, its sign-off run, flat timing and the top's scan shift
simulation are therefore open. Moving the first port pins away from the
partition's corner, or keeping the top's cells and wires out of that corner,
is the next step.

Second routed partition
-----------------------

``route-cluster-3`` (9cb737f) rebuilt the partition from placement with both
fixes. Placement buffered six inputs (``dma_in_valid``, ``rd_in_valid``,
``rr_in_valid``, ``rw_in_valid``, ``scan_en``, ``slot_valid``), global route
flipped four cells and routed the block again with no overflow, and detailed
route took 48 minutes to zero violations. The ECO stage found nothing to
route. The final stage reported::

  final: clock clk at ss: 2073 registers, insertion 218.0 ps, earliest 191.1 ps, mean 205.7 ps, skew 26.9 ps
  final: clock clk at ff: 2073 registers, insertion 130.0 ps, earliest 108.6 ps, mean 120.3 ps, skew 21.5 ps
  final: func setup WNS -7.4 ps at SS, TNS -48.1 ps; hold WNS -0.1 ps at FF, 8.8 ps at SS

The flow's own report times the inputs against the full port budget from an
ideal clock, and its worst path runs from ``rd_in_data[28]`` into a return
buffer entry. The scan shift simulation passed on all four chains of the
routed netlist (519, 518, 518 and 518 flops), and the rules check failed on
159 clock segments below M5, with no unpadded cell and no signal wire on a
reserved track.

The full ``signoff run`` of ``route-cluster-3`` passed 25 groups, among them
grid, routing, DRC, LVS, IR, equivalence, crossings, bench, gate simulation,
coverage and mutants, and failed two:

=========== ================================================================
Group       Result
=========== ================================================================
slack       setup +6.3 ps at SS; hold -8.6 ps at FF on 5 of 4,273 endpoints,
            from ``rd_in_data`` inputs into the return buffer entries
            (``rd_in_data[20]`` to ``lsu.return_buffer.gen_entry[2]``)
electrical  one pin (``_47013_/A2``) at the 0.32 ns slew limit at SS
=========== ================================================================

Its other figures: clock latency 205.7 ps and skew 26.9 ps, port skew
13.9 ps, static drop 0.26% (1.6 mV, budget 0.5%), power 12.85 mW on the
workload at SS with the SRAMs at the specification's 2 mW each (an
estimate), 26,928 placed cells at 50.3% of the core. The figures are in
``runs/signoff.csv``.

Not run on this partition: the hold ECO, which needs the sign-off parasitics
in the ECO stage, and a second sign-off run after it. Both misses stand in
``signoff/pending``.
