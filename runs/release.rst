Release run
===========

This record covers the last changes before the release run, the findings
behind them, and the release run itself: one ``make signoff`` from a clean
clone with an empty build folder.

Top: the slow clock leaf
------------------------

In ``eco-top-2`` the clocks check failed on 13 pins of one register-tree
leaf, ``clkbuf_leaf_8_clk_regs``, at up to 85.4 ps of slew at TT against
60 ps. Reading the routed database showed why the leaf spanned 92 x 89 um:
beside its 16 DMA and hub registers around (168, 100) um it drove the clock
pins of both coefficient SRAMs at the die's south edge, (117, 15) and
(179, 15) um. The clock stage takes the SRAMs off the net before the tree is
built and then hangs each on the leaf net nearest its pin whose registers are
within 8 ps of the registers' mean; leaf 8 was the nearest such leaf for
both. The leaf caps of ``eco-top-2`` (20 sinks within 30 um) could not see
the SRAMs, which join after the tree.

Each SRAM now gets a BUFx4 of its own, 1 um outside its west edge beside
the clock pin. It is fed from the net above the nearest qualifying leaf
buffer, or from the next net up where that clocks the SRAM more than 8 ps
after the mean, and delay buffers go in front of it while it is clocked
more than 8 ps before the mean. The clock stage alone, run on the scan
database of ``eco-top-2`` with this change (4 threads, a trial outside the
build), reported:

=================================== ========================== ====== ================
SRAM                                Feeding net                Delays Clock at SS
=================================== ========================== ====== ================
both, in a first trial              ``clknet_1_1_0_clk_regs``  0      442.1, 451.2 ps
``gen_bank[0]``                     ``clknet_0_clk_regs``      2      426.3 ps
``gen_bank[1]``                     ``clknet_0_clk_regs``      1      420.2 ps
registers' mean                                                       421.0 ps
=================================== ========================== ====== ================

The first trial fed both from the net above the nearest leaf and clocked
them 21 and 30 ps late, which would have cost the SRAM read paths their
setup; the stage now climbs one net.

Top: static drop along the notch
--------------------------------

``eco-top-2``'s worst VDD node, 16.0 mV (2.54%), was a hub clock buffer at
(206.6, 177.9) um in the channel between C3 and the notch. The per-layer
maps of ``scripts/ir_stages.py`` (sign-off's own solution, solved again)
placed the step between M8 and M7: the M8 straps read at most 5.1 mV near
that channel, the M7 strap at x = 214.4 um read 14.7 mV, and every cell of
the channel 15 to 16 mV. The routed database showed the cause. North of the
notch's south edge pdngen ends each M8 strap at 213.906 um, the wide-metal
spacing of 1.0 um short of the notch, while the M7 VDD strap of the channel
runs at 214.108 to 214.652 um. They never cross there, so that strap met M8
only south of the notch, 45 um away, and the channel's M5 and M6 straps,
which stop at C3's halo just east of the next M7 strap, were fed through it.

``flow/top_pdn.tcl`` now draws each M8 strap north of the notch on to the
die's edge, as pdngen does at the die's outer edges, and puts the grid's own
M7-M8 via where it crosses an M7 strap of its net (7 VDD straps, 7 vias; no
VSS strap runs in that micron). Patched into ``eco-top-2``'s final database
and solved again with sign-off's own IR script:

============================= ===================== =====================
Figure                        ``eco-top-2``         with the patch
============================= ===================== =====================
VDD, worst node               16.0 mV, 2.54%,       12.72 mV, 2.02%, at the
                              channel along the     partition u_cluster3's
                              notch                 M6 pins
VDD, worst top cell           16.0 mV               7.81 mV
VSS, worst node               15.53 mV, 2.46%       15.53 mV, 2.46%
============================= ===================== =====================

The patch solve is an estimate on the old placement; the release run
measures the rebuilt grid.

Pending rows
------------

Sign-off fails a pending row under which nothing fails ("nothing fails
under the pending row ...: remove the row"), seen in a trial of the design
check with a row added for it. The rows ``picrite:clocks`` and
``picrite:ir`` were therefore taken out before the release run, since the
two changes above remove their causes; should either check still fail, the
top fails rather than stays open.

Flat timing and the partition's timing model
--------------------------------------------

The func-mode miss of flat timing in ``eco-top-2`` (-0.1 ps at SS) is on the
path from ``u_step_control.step[1]`` through the hub's logic into
``u_cluster0/rr_in_reg[3]`` and on to ``serve_reg[3]``. The top drives that
input at 162 ps, and the partition's first hold buffer (HB4xp67) then takes
174.5 ps; the top, timing the partition by its model, read the same path at
+38 ps. The model's setup and hold times are single numbers, written with no
input slew. With sign-off's SS extraction of ``eco-top-2``, the slews at the
1,540 data inputs of the four partitions were:

========= ====== ====== ====== ======= ======= ======= ======
Slew, ps  <= 40  <= 60  <= 80  <= 100  <= 120  <= 160  > 160
========= ====== ====== ====== ======= ======= ======= ======
Inputs    35     391    228    143     132     287     324
========= ====== ====== ====== ======= ======= ======= ======

The largest is 387 ps at ``u_cluster0/rw_in_valid``. So the model reads
every input as if driven with no slew, and the top closes against setup
times that are up to 55 ps short: written with 150 ps of input slew,
``rr_in_reg[5]`` takes a setup time of -16.5 ps at SS against -72.1 ps at
no slew, while its hold time does not change.

Trial: a model with an input slew limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/top_abstract.tcl`` can take each data input's setup time at a slew
limit (``set_input_transition -max``) and its hold time at no slew
(``-min 0``), and give every data input that limit as its
``max_transition``, so that the top's repair and sign-off's electrical check
hold the top to it. The top was built with a limit of 150 ps on the cached
partition (trial ``model-slew-1``, a work tree of commit 541e7a1 with the
change and the first ECO retry, 8 threads). With placement estimates after
the tree, every one of the 1,540 partition inputs was at or under 120 ps,
against up to 276 ps without the limit.

=============================== ======================= =======================
Figure                          ``eco-top-3`` (no slew) ``model-slew-1`` (150 ps)
=============================== ======================= =======================
flat, func setup at SS          -17.3 ps, 3 paths       +13.6 ps
flat, func hold at FF           +3.6 ps                 +5.6 ps
flat, skew and insertion at SS  71.1 and 400.5 ps       69.8 and 400.3 ps
sign-off slack                  pass, +29.9 ps          pass
sign-off electrical             pass                    fail: 4 partition inputs
                                                        over 150 ps, worst
                                                        174.4 ps at SS
sign-off clocks                 pass, 34.8 ps at TT     fail: 64.7 ps at TT on
                                                        one pin
ECO router violations           89                      72 (after the retry in
                                                        one session)
=============================== ======================= =======================

The limit closes the gap between the top's view and flat timing, at the
price of inputs that the ECO's repair left just over the limit, and the
trial's tree missed the clock slew on one pin. The trial was stopped before
its DRC and LVS. The release run keeps the model at no slew
(``input_slew_limit`` 0 in ``flow/top_abstract.tcl``, which writes the same
views as before); the limit waits for the ECO's repair to keep a margin
under it.

The router's lost access points
-------------------------------

The first clean run (commit 541e7a1, stopped) and a build of the same top
on the cached partition both reached the top's ECO stage, whose first round
reroutes the nets of the detailed router's remaining violations; the
detailed route had left one (M6 spacing between ``rr_out_data[98]`` and
C3's edge at (202.94, 128.05) um). Its ``detailed_route`` stopped with::

  [ERROR DRT-1231] Pin u_coef_memory.capture\[94\]$_DFF_P_/SE does not have access point

on a register that the ECO had not touched, and so did the model trial
below on ``u_dma.response0[20]/SE``. The build then had no final database.
The ECO stage now keeps the routed nets' guides, catches DRT-1231, drops
the wires of the net of each named pin (``net4068``, 53 scan enable pins),
gives it its guides back and routes again, up to three rounds (commit
81db23a). On the cached top the second round routed through, but the router
ended with 53 violations in the throat south of C3's south-east corner
(x 199 to 205 um, y 107 to 128 um), where it also moves neighbouring nets
(partition port nets such as ``dma_out_rdata`` and ``rw_in_data``). The
first clean run was stopped and a second started on 81db23a.

``eco-top-3``: the top on the cached partition, commit 81db23a
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cached build of the top ran on to the end with that ECO: sign-off's
extraction, the ECO round with timing repair (17 cells added; DRT-1231 again
on the same pin, then 89 violations, 45 of them within x 200 to 210 um,
y 120 to 130 um) and the top's full sign-off::

  SIGNOFF FAIL picrite (not signed off): 26 passed; failed: routing, drc, lvs

========================= ========================== ==========================
Check                     ``eco-top-2``              ``eco-top-3``
========================= ========================== ==========================
clocks                    85.4 ps at TT on 13 pins   pass; 34.8 ps at TT at
                                                     worst, 2,602 pins
ir                        2.54% VDD, 2.46% VSS       pass; 2.02% VDD at
                                                     u_cluster3's M6 pins,
                                                     2.46% VSS
slack                     +38.1 ps setup,            pass; +29.9 ps setup at
                          +0.75 ps hold              SS, +3.6 ps hold
electrical, constrained   pass                       pass
routing, drc, lvs         pass                       fail: the ECO's 89 router
                                                     violations, 6 shorts
power                     70.57 mW                   70.54 mW
========================= ========================== ==========================

So the two changes closed the clocks and the drop as the trials foresaw,
and only the routing of the ECO stood between this top and a pass.

Two causes in the ECO's routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The one violation that the detailed route left, at C3's edge, sits in the
  throat that the earlier tops' routes also found hardest (``route.rst``).
  Routing that net again in the ECO made the router rip up its neighbours
  there. Global route now closes M5 and M6 in a 0.5 um band outside every
  partition edge (commit c0c25ee), so that the ports leave on M4 before they
  climb. A third clean run was started on that commit.
* The second detailed route in the session of the first left shorts in nets
  that the first had not reached. A model trial (below) whose detailed route
  had left no violation ended its ECO with 72 after the same retry. The ECO
  now runs itself again in a new session instead (commit ab99489). Run on
  ``eco-top-3``'s routed database and extraction outside the build, the new
  session's route fell to 3 violations by its 20th pass and rose again to 57
  in the later passes, against 89 in one session; the throat net was routed
  again in both. The third clean run was stopped and the fourth, the
  release run below, started on ab99489.

Trial: the band along the partition edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global route, trunk and detailed route stages of commit c0c25ee were
run on ``eco-top-3``'s clock tree database outside the build (trial
``band-1``, 8 threads; the same database that the release run's top builds,
since the stages before global route are unchanged). The band did not keep
the router off the partition edge: after 57 of its 64 passes the detailed
route still held 11 to 23 violations, against the one that the same route
left without the band, most of them shorts where C3's port nets
(``rr_out_data[97]``, ``[109]``, ``[110]``) climb from their M4 pins to M5
and M6 at the edge, now into the band as well as into C3's obstruction. The
router's access to those pins goes up at the pin; a band on M5 and M6 does
not change that. The trial was stopped there. The release run carries the
band, so its top's detailed route is expected to end with violations of
this kind.

The partition's blockage at its pin edge
----------------------------------------

The one violation that ``eco-top-3``'s detailed route left is an M6
spacing between C3's obstruction and ``rr_out_data[98]``, from (202.944,
128.048) to (202.997, 128.080) um: the router ended an M6 wire 53 nm from
C3's east edge, where it climbs from the net's M4 port pin. The abstract
blocked M5 and M6 from edge to edge (``write_abstract_lef
-bloat_occupied_layers``, then opened along the reserved tracks), so a via
stack above a pin at the edge had no legal room, and the router worked
round it by ripping up its neighbours in the throat. The partition's own
M5 and M6 metal does not reach its edges. Read from its final database
(wires, vias with their whole outline, supply straps, pins and macros) and
checked against its GDS, the nearest M5 lies 0.313 um inside the east edge
and 0.421 um inside the south edge, the nearest M6 0.409 um inside the
east edge, and neither layer has metal within 0.5 um of the other edges.

The abstract now draws each M5 and M6 blockage back from each edge as far
as the nearest metal of its layer, at most 0.5 um (``flow/abstract_edges.tcl``,
commit 5d34cee), so a top wire beside a blockage still keeps its spacing
to the partition's metal. ``make views`` writes the same abstract with the
same procedure (commit f98506e), since its check compares its LEF with the
top's byte for byte.

``eco-top-4``: the top on the cached partition, commit 5d34cee
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was rebuilt from its abstract on the cached partition (the
partition of ``clean-4``), 8 threads, beside the first clean run below;
sign-off's extraction and the ECO followed, then the top's full sign-off::

  SIGNOFF FAIL picrite (not signed off): 25 passed; failed: routing, drc, lvs, electrical; not applicable: frozen, antenna, rebuilt, faults, record

========================= ========================== ==========================
Figure                    ``eco-top-3``              ``eco-top-4``
========================= ========================== ==========================
global route              1,218 s                    569 s
detailed route            1 violation                0 violations after 8
                                                     passes, 2,281 s
ECO                       89 violations, 17 cells    0 violations, 9 cells
routing, drc, lvs         fail (33 router            pass but for the pending
                          violations, 2 M4.S.2, 6    rows, under which nothing
                          shorts)                    now fails
electrical                pass                       fail: ``scan_out[8]``,
                                                     ``[10]``, ``[11]`` meet
                                                     logic with no buffer
clocks                    34.8 ps at TT              34.7 ps at TT
ir                        2.02% VDD, 2.46% VSS       2.02% VDD, 2.46% VSS
slack                     +29.9 ps setup, +3.6 ps    +31.9 ps setup at SS,
                          hold                       +2.7 ps hold at FF
power                     70.54 mW                   70.51 mW
wire                      (not recorded)             324,619 um, 220,257 vias
========================= ========================== ==========================

Sign-off failed routing, DRC and LVS only on their pending rows ("nothing
fails under the pending row ...: remove the row"); the rows are removed
(commit b7a8630). The three scan outputs are driven straight from
``u_cluster2``'s ``scan_out`` pins. The ECO buffers outputs that a gate
drives but took a partition's pin for a register's; in ``eco-top-3`` the
repair had put a wire buffer on each of these nets, in this route it put
none. Sign-off reads the layout flat and counts the partition's pin as
logic, so the ECO now buffers such outputs too (commit b7a8630).

``eco-top-5``: the ECO again, commit b7a8630
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO of ``eco-top-4`` ran again on the same routed top and extraction
with the output rule (11 ports buffered, among them ``scan_out[8]``,
``[10]`` and ``[11]``; 12 cells added; 24 nets routed again, 0
violations), then the top's full sign-off::

  SIGNOFF PASS picrite: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +31.8 ps at SS, hold +3.1 ps at FF (+14.0 at SS, +8.0
at TT), clock slew 34.7 ps at TT, port skew 33.0 ps against 58.1 ps, static
drop 2.02% on VDD (12.7 mV at u_cluster3's M6 pins) and 2.46% on VSS
(15.5 mV at u_cluster2's), power 70.51 mW, 324,631 um of wire, 0 router and
0 DRC violations. The project's own checks on the same build:

======================== ============================================================
Check                    Result
======================== ============================================================
flat timing              fail: func setup -25.0 ps at SS on 2 paths (TNS -40.6 ps),
                         hold +16.5 ps at SS and +4.6 ps at FF; shift +612.0 ps
                         setup, +6.7 ps hold at FF; 10,811 registers, insertion
                         337.7 to 400.5 ps at SS, skew 62.9 ps
rules check              fail: 52 clock segments below M6; no unpadded cell, no
                         wire on a reserved track, no misaligned partition track
                         (after the fix below)
scan shift               pass: 20 chains
targets                  pass: utilization 48.11%, 0 of 471 input registers over
                         10 um, SLVT 0.67% / 0.10% / 0.60%, channels 11.568 and
                         11.904 um, remote latencies 3 and 7 cycles
======================== ============================================================

The worst flat path runs from ``bundle_valid`` through five hold buffers at
the top and the hub's logic into ``u_cluster2``'s ``adv`` input, where the
top's ``place2897`` (BUFx2) drives 23 fF of wire and pin; the partition's
first cell behind the pin, an HB4xp67 hold buffer, then takes 233.4 ps. In
the top's view, with sign-off's SS extraction, that pin sees 227 ps of slew,
and the model's setup time for it is taken at no slew. Of the 1,548 data
inputs of the four partitions, 611 see more than 120 ps in that view. This
is the cause already listed for flat timing; the miss moved from -17.3 ps on
3 paths to -25.0 ps on 2 with the new route.

The project's rules check stopped on this build with "the picrite_cluster
abstract has no openings in its M5 obstructions": it read the partition's
reserved-track openings only from obstructions that span the whole die,
which the drawn-back abstract no longer has. It now takes obstructions that
span the die but for the edge margins, and counts the tracks in the margins
as open (commit ab291e3); ``tests/cases/rules_bad.sh`` still passes its
clean cases and fails each bad case on its own count. The figures above are
from the fixed script.

Clean runs
----------

Each clean run is ``make signoff NUM_THREADS=8`` (``SIGNOFF_JOBS=8``) in a
fresh clone of ``main`` at the commit named, with ``build/`` linked to a new,
empty folder under ``/var/cache``, so that every stage runs from committed
files. The clone lies outside the project's own folder, so sign-off's lock
check is not applicable there.

========= ======= ================================================================
Run       Commit  Outcome
========= ======= ================================================================
clean-1   9fa8655 stopped after 15 minutes: its pending list still held the top's
                  clocks and IR rows, which sign-off fails once nothing fails
                  under them
clean-2   541e7a1 stopped in the top's clock stage once the cached top had shown
                  that its ECO stops on DRT-1231; the partition had been built
                  and was being signed off
clean-3   81db23a stopped in the partition's build, for the band (c0c25ee)
clean-4   ab99489 the partition built, signed off and checked; the top stopped
                  in its detailed route (below)
clean-5   5d34cee failed at the partition's views: their check compares the LEF
                  that ``make views`` writes with the top's abstract byte for
                  byte, and only the abstract drew its blockages back; both now
                  use one procedure (f98506e)
clean-6   f98506e stopped in the partition's route, once ``eco-top-4`` had failed
                  electrical on the three scan outputs
clean-7   b7a8630 the release run (below)
========= ======= ================================================================

``clean-4``
~~~~~~~~~~~

Started at 06:32 UTC. The partition's stages took (wall time, 8 threads,
beside the other work on the machine):

=================== ======== =================== ========
Stage               Time     Stage               Time
=================== ======== =================== ========
1_synth             25 s     5_2_trunk           298 s
2_floorplan         17 s     5_route             1,742 s
3_pdn               24 s     5_eco, no timing    30 s
4_place             264 s    sign-off extraction 1 min
4_1_scan            36 s     5_eco, timing       484 s
4_2_cts             133 s    6_final, 6_gds      64 s
5_1_grt             146 s    views               about 7 min
=================== ======== =================== ========

Every figure of the partition equals ``eco-cluster-2``'s: the same netlist
(26,423 cells), the same detailed route (165,371 um of wire, 331,506 vias),
setup +11.1 ps at SS and hold +5.6 ps at FF. Its checks, run beside the top's
build:

======================== ============================================================
Step                     Result
======================== ============================================================
``signoff_partition``    ``SIGNOFF PASS picrite_cluster: 27 passed; not applicable:
                         lock, frozen, antenna, rebuilt, levels, faults, record``
``rules_partition``      fail: 43 clock segments below M5, no unpadded cell, no wire
                         on a reserved track
``scan_shift_partition`` pass: 4 chains of 519, 518, 518 and 518 flip-flops shift
                         their length with their polarity
======================== ============================================================

The top's stages so far took 10 s (synthesis), 18 s, 6 s, 100 s (placement),
36 s, 119 s (clock tree), 1,668 s (global route, against 1,218 s without the
band) and 503 s (trunk). Global route's repair ended at -3.9 ps of setup,
where ``eco-top-3``'s, on the same tree without the band, ended at +24.9 ps.
The detailed route held 31 violations after its sixth pass, as in the band
trial, when the run was stopped at 08:45 UTC so that the round could land;
its top neither finished nor was signed off, and its own checks of the top
(flat timing, the top's rules check and scan shift, targets) did not run.
