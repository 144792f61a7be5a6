Partition ECO and sign-off, and the second routed top
=====================================================

Runs ``eco-cluster-1`` (commit 0eba1c1 for the ECO stage, 060b95e for the
record) and ``route-top-2`` (commit named in the run table), 8 threads.

Why the flow read hold better than sign-off
-------------------------------------------

``route-cluster-3`` left hold at -8.6 ps in sign-off where the flow's own
final report read -0.1 ps. Both time the same database with the same SDC, and
the SPEF that sign-off extracts read into the flow's session gave the same
-0.1 ps. The difference was the order of reading: the SDC's port budgets
count from the register nearest the mean clock arrival, chosen when the SDC
is read, and the flow read the SDC before the parasitics, so it chose that
register from an unextracted tree. Read after the parasitics, the ECO
session chose sign-off's register (``regfile.gen_register[14].value[3]``) and
read the routed partition as sign-off did::

  eco: before, worst setup slack 6.2 ps, worst hold slack -8.7 ps

The ECO stage, the final stage and the top's final stage now read the SDC
after the parasitics.

ECO rounds
----------

All rounds started from ``route-cluster-3``'s ``5_route.odb`` with sign-off's
SS and FF extraction of its final database.

============ ============================================================
Hold margin  Result
============ ============================================================
15 ps        799 delay cells (+2.1% area) for 966 endpoints; the router
             stood at 63 violations on 1,597 rerouted nets after seven
             passes, and the run was stopped
6 ps         two delay cells and two slew buffers, eight nets rerouted to
             zero violations; sign-off then passed hold and slew, and failed
             setup by 17.5 ps at SS on 4 endpoints from ``dma_in_valid``,
             where a delay cell (142.9 ps at SS) went on a net whose hold
             stood at +4.2 ps. The ECO session had read that path's setup
             as +0.7 ps after the insertion; the cell's routed wire was not
             in it.
6 ps, with   no repair at all: the setup guard stopped every hold repair,
guard 30 ps  the inputs' too (RSZ-0064, -8.7 ps left)
3 ps         two delay cells on the ``rd_in_data`` paths and two slew
             buffers, eight nets rerouted to zero violations in 18 passes
             (``eco-cluster-1``)
============ ============================================================

``eco-cluster-1``'s final stage reported::

  final: clock clk at ss: 2073 registers, insertion 218.1 ps, earliest 191.1 ps, mean 205.7 ps, skew 27.0 ps
  final: clock clk at ff: 2073 registers, insertion 130.1 ps, earliest 108.6 ps, mean 120.4 ps, skew 21.5 ps
  worst slack max 6.2, worst slack min 2.6 (flow's extraction)

Sign-off of the partition
-------------------------

The full ``signoff run signoff/picrite_cluster.toml`` of ``eco-cluster-1``
ended ``SIGNOFF PASS picrite_cluster: 27 passed``, with frozen, antenna,
rebuilt, levels, goals, faults and record not applicable. Its figures, in
``runs/signoff.csv``:

====================== =====================================================
Item                   Result
====================== =====================================================
setup, func, SS        +6.2 ps, ``rd_in_data[28]`` into a return buffer entry
hold, func             +1.9 ps worst over the corners
clocks                 2,075 clock pins on the tree; port skew 13.9 ps at SS
                       (limit 58.1 ps); clock pin slew 23.1 ps at TT
static drop            0.258% on VDD, 0.255% on VSS (1.63 mV; limit 0.5%)
power                  12.85 mW on the workload at SS; the SRAMs' share is
                       the specification's 2 mW each (estimate)
placement              core 7,814.2 um2, die 8,204.0 um2; taps within 12.4 um
routing, DRC, LVS      pass (LVS traces the GDS's metal to the cells' pins:
                       the kit has no LVS deck)
====================== =====================================================

After the ECO, on its final database: the scan shift simulation passed on all
four chains (519, 518, 518 and 518 flops), and the rules check failed as
before on 159 clock segments below M5, with no unpadded cell and no signal
wire on a reserved track.

The top's detailed route
------------------------

``route-top-1`` had stalled at 12 violations after 39 passes, each late
pass taking 5 to 10 minutes on one thread. Its per-pass reports placed the
violations in x 196 to 220 um, y 100 to 120 um, where C3's south-east corner,
the coefficient SRAM's north-east corner and C1's north-west corner meet; a
probe of the placed cells there found under 2% of each 4 um bin covered, so
the violations came from wires, not from cells. The global route had been
given a flat 5% adjustment on M2 to M7, so it filled M2 and M3 in that
junction close to their capacity, which the router then could not realize
between the partitions' pins and obstructions (end-of-line keep-out, metal
spacing and shorts on M2 to M4).

Two changes went into ``route-top-2``:

* the rows within 5.4 um of each partition corner where a pin wall begins are
  cut before the taps go in, so no top cell stands where the wall's first
  wires turn the corner;
* global route keeps 50% of M2 and 30% of M3 back over the whole die, so that
  the channels' wires climb to M4 to M7. Kept back only around the corners by
  region adjustments, the global router wrapped the zero capacity of blocked
  edges round to 65,534 tracks (``GRT-0113``, 78 to 829 warnings), even with
  the regions clipped off the partitions and SRAMs; the stage log check now
  fails on that warning.

The global route of ``route-top-2`` had no overflow, with M2 at 17% and M3 at
19% of their reduced capacity, and setup -16.5 ps (estimate) on a scan input
path in func mode. Detailed routing reached zero violations in eight passes
(13,412, 4,319, 3,272, 245, 21, 1, 1, 0), about 25 minutes.

The final stage of ``route-top-2`` reported, with the flow's extraction::

  final: func at ss: setup WNS 22.9 ps, TNS 0.0 ps; hold WNS 12.7 ps, TNS 0.0 ps
  final: func at ff: setup WNS 230.2 ps, TNS 0.0 ps; hold WNS -3.4 ps, TNS -6.4 ps
  final: clock clk at ss: partition pins 148.4/149.8/146.2/145.0 ps, partition registers 353.0 ps (insertion 205.7), top registers 2519 from 320.1 to 381.9, mean 345.6 ps; 1032 port registers within 28.5 ps of the mean

Its sign-off run was stopped after these groups, since each miss called for a
change before the layout:

=========== ================================================================
Group       Result
=========== ================================================================
lvs         two shorts: six pins on the notch's south edge (``bundle_alu``)
            sat on M5 power straps, which reach the die's edge
parasitics  ``clock_delay4034`` to ``4036`` had none: each delay buffer of
            the clock tree and its net had one name, which also stopped
            Icarus in the top's scan shift simulation
electrical  five drivers up to 29 ps over the 320 ps slew limit at SS; 23
            inputs meet logic with no buffer
slack       hold -3.4 ps at FF on 4 of 7,016 endpoints, from the DMA request
            registers into a coefficient SRAM's data pins
=========== ================================================================

Flat timing of ``route-top-2`` (both netlists with their SPEFs, each
partition copy read with ``read_spef -path``) found setup -34.4 ps at SS in
func mode on three endpoints, two of them scan input paths into C1's first
scan flops (``SI`` pins, timed by the kit's unconditional checks although
``scan_en`` is held at 0), and hold -3.4 ps at FF. Insertion at SS ranged
from 320.1 to 381.9 ps over 10,811 registers (skew 61.8 ps), against 595 and
100 ps. The rules check found 133 clock segments below M6 on the top's trunk
nets, no unpadded cell and no signal wire on a reserved track, and every
partition's reserved tracks on the top's.

The top after the sign-off fixes
--------------------------------

``route-top-3`` took the fixes of ``route-top-2``'s sign-off into a new top
on ``eco-cluster-1``: M5 pins off the strap tracks, a buffer on every input
that meets logic (524 inputs), a distinct name for each tree delay buffer's
net, and repair to 25% under the slew limit. A hold margin of 20 ps was tried
first and stopped the tree stage (3,791 endpoints, ``RSZ-0060``), so the top
kept 10 ps. The router again reached zero violations in eight passes.

Its first final report read hold at -34.6 ps at FF (TNS -719.2 ps), and
sign-off's extraction left 1,030 nets without parasitics. Both came from the
input buffers' names (``port_buffer_bundle_alu[0]1``): the bracket inside an
instance name was escaped in the SPEF in a form that the readers did not
match, so those nets were timed without wires. The final and ECO stages now
rename such instances (515 of them); the final report then read::

  final: func at ss: setup WNS 9.7 ps, TNS 0.0 ps; hold WNS 1.7 ps, TNS 0.0 ps
  final: func at ff: setup WNS 216.8 ps, TNS 0.0 ps; hold WNS -5.3 ps, TNS -15.9 ps

``eco-top-1`` is the ECO stage on that database, fed with sign-off's SS and
FF extraction of it. It read setup +9.7 ps and hold -5.3 ps as sign-off
would, resized one cell, added two slew buffers and ten delay cells, and
rerouted 26 nets to zero violations. Its final report::

  final: func at ss: setup WNS 9.8 ps, TNS 0.0 ps; hold WNS 17.5 ps, TNS 0.0 ps
  final: func at ff: setup WNS 216.9 ps, TNS 0.0 ps; hold WNS 3.8 ps, TNS 0.0 ps
  final: shift at ff: setup WNS 908.8 ps, TNS 0.0 ps; hold WNS 2.3 ps, TNS 0.0 ps

On ``eco-top-1``:

* the scan shift simulation passed on all 20 chains (the partitions' 16 of
  518 and 519 flops, and the top's four of 79, 838, 838 and 839), through
  the routed netlists of both levels;
* flat timing (``make flat``) passed every check but one: setup -27.8 ps at
  SS in func mode from ``scan_in[15]`` into C3's first scan flop, through
  the partition's delay cell on that input (210 ps at SS behind a long top
  wire). ``scan_en`` is held at 0 in func, but the kit's scan flop checks its
  ``SI`` pin unconditionally. Hold +1.1 ps at FF; insertion 329.5 to
  422.5 ps at SS over 10,811 registers, skew 93.0 ps, against 595 and
  100 ps;
* the rules check found 129 clock segments below M6 on the top's trunk nets,
  no unpadded cell, no signal wire on a reserved track, and every
  partition's reserved tracks on the top's.

The full ``signoff run signoff/picrite.toml`` of ``eco-top-1`` ended
``SIGNOFF FAIL picrite: 24 passed; failed: crossings, ir; open: clocks,
electrical, constrained``, with DRC (1,806 s), LVS, routing, slack (42 of 42
items), equivalence, RTL match, gate simulation, mutants, power and levels
among the passes. Its figures are in ``runs/signoff.csv``.

=========== ================================================================
Group       Result
=========== ================================================================
crossings   816 crossings unlisted: the top's configuration had no
            ``[[crossing]]`` entry. It now lists them (the APB handshake's
            two synchronizers, the core reset seen in ``pclk``, both reset
            synchronizers, the APB data qualified by the handshake, and the
            partitions' scan outputs), and a crossings-only run on the same
            database passed 9 of 9 items.
ir          7.09% on VDD and 5.00% on VSS against 2.5%, worst inside C0
            (60.9, 63.0 um), with each partition drawing the 12.85 mW of its
            own run through its M6 pins
electrical  seven inputs meet logic with no buffer (``dma_rsp_error``,
            ``presetn``, ``rst_n``, ``scan_in[10]``, ``scan_in[11]`` and two
            more); ``wire8428``, a slew buffer added by the ECO, drives
            0.451 ns into ``_11276_``
clocks      clock pin slew up to 139 ps at TT on the five registers of one
            leaf (``clkbuf_leaf_31_clk_regs``) against 60 ps
constrained ``scan_out[0]`` to ``[15]`` unconstrained: the partition's
            func-mode views carry no arc to its scan outputs
=========== ================================================================

``scripts/targets.py`` on ``eco-cluster-1`` and ``eco-top-1``: partition
utilization 50.34% (fail, against 48%), SLVT 0.76% of the partition, 0.06%
of the top's own cells and 0.67% of the block's 123,390 cells, channels
11.424 and 11.904 um, remote latencies 3 and 7 cycles.

``make signoff`` on the cached build
------------------------------------

``make signoff`` ran end to end at commit feee351 (``signoff-release-1``),
with every stage of both levels up to date in the build folder, so no stage
was rebuilt: it printed ``signoff: 7 passed, 5 failed``.

================== =========================================================
Step               Result
================== =========================================================
partition_build    up to date (``eco-cluster-1``)
top_build          up to date (``eco-top-1``)
bumps              the committed supply sources equal the routed top's
signoff_partition  ``SIGNOFF PASS picrite_cluster: 27 passed``
signoff_top        ``SIGNOFF OPEN picrite: 25 passed; open: ir, clocks,
                   electrical, constrained``; crossings now pass with the
                   listed entries, and DRC passes
rules_partition    fail: 159 clock segments below M5
rules_top          fail: 129 clock segments below M6
flat_timing        fail: func setup -27.8 ps at SS on ``scan_in[15]`` into
                   C3's first scan flop; hold +1.1 ps at FF, insertion
                   422.5 ps and skew 93.0 ps at SS
scan_shift_*       pass: 4 chains in the partition, 20 at the top
reset_sim          pass
targets            fail: partition utilization 50.34% against 48%
================== =========================================================

Each failure stands in ``signoff/pending``. A ``make signoff`` from an empty
build folder, which rebuilds both levels first, was not run.
