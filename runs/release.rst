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
clean-7   b7a8630 lost with its machine, which was replaced at about 13:10 UTC
                  while the top's clock stage ran; the partition had been built
clean-8   dc73335 the release run (below): both levels ``SIGNOFF PASS``
clean-9   47c2288 the second trial of a partition model with an input slew limit
                  (below): the top failed sign-off on hold by 3.1 ps at FF
========= ======= ================================================================

``clean-8`` and ``clean-9`` ran side by side on a new machine (15 cores,
8 threads each), ``clean-9`` with ``TMPDIR`` in its own folder. A first start
of ``clean-9`` at 13:16 UTC was stopped within a minute and its build folder
emptied, but its step runner went on into the same log, so that start was
discarded and ``clean-9`` started again at 14:08 UTC in a new, empty folder.

``clean-8``: release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff NUM_THREADS=8`` on commit dc73335 in a fresh clone, with
``build/`` linked to an empty folder, from 13:14 to 16:40 UTC (3 h 26 min).
The summary below is the output of ``scripts/run_summary.py`` on the run's
log and build folder. Each level's stage list shows its ECO as the flow runs
it: the route with an ECO that only routes, sign-off's extraction (the
``*_rc`` steps), then the ECO with timing and the final stages again; the
partition's views were written after each pass, and the top's abstract once
for the partition's views and once more on the partition after its ECO.

Stages of ``picrite_cluster``, wall time (total 1.08 h of stages):

================== =======
Stage              Time
================== =======
1_synth            24 s
2_floorplan        20 s
3_pdn              22 s
4_place            200 s
4_1_scan           30 s
4_2_cts            103 s
5_1_grt            124 s
5_2_trunk          255 s
5_route            2,133 s
5_eco              31 s
6_final            56 s
6_gds              8 s
5_eco              545 s
6_final            51 s
6_gds              7 s
views lef_check    11 s
views sdc_func_ss  23 s
views sdc_func_tt  21 s
views sdc_func_ff  24 s
views sdc_shift_ss 21 s
views sdc_shift_tt 21 s
views sdc_shift_ff 18 s
views lef_check    10 s
views sdc_func_ss  23 s
views sdc_func_tt  26 s
views sdc_func_ff  24 s
views sdc_shift_ss 23 s
views sdc_shift_tt 24 s
views sdc_shift_ff 24 s
================== =======

Stages of ``picrite``, wall time (total 1.52 h of stages):

================== =======
Stage              Time
================== =======
0_abstract_ss      45 s
0_abstract_tt      36 s
0_abstract_ff      37 s
0_abstract_ss      48 s
0_abstract_tt      44 s
0_abstract_ff      39 s
1_synth            12 s
2_floorplan        21 s
3_pdn              8 s
4_place            161 s
4_1_scan           28 s
4_2_cts            107 s
5_1_grt            516 s
5_2_trunk          769 s
5_route            2,104 s
5_eco              28 s
6_final            192 s
6_gds              15 s
5_eco              763 s
6_final            148 s
6_gds              17 s
views lef          8 s
views lib_ss       17 s
views lib_tt       18 s
views lib_ff       20 s
views sdc_func_ss  18 s
views sdc_func_tt  14 s
views sdc_func_ff  15 s
views sdc_shift_ss 14 s
views sdc_shift_tt 12 s
views sdc_shift_ff 16 s
views lef          13 s
views lib_ss       26 s
views lib_tt       23 s
views lib_ff       22 s
views sdc_func_ss  21 s
views sdc_func_tt  20 s
views sdc_func_ff  17 s
views sdc_shift_ss 19 s
views sdc_shift_tt 15 s
views sdc_shift_ff 17 s
================== =======

Steps in the order run (15 passed, 3 failed):

===================== ======= ===========
Step                  Started Verdict
===================== ======= ===========
partition_build_route 13:14   pass
partition_build_rc    14:08   pass
partition_build       14:09   pass
top_build_route       14:24   pass
top_build_rc          15:33   pass
top_build             15:34   pass
signoff_partition     14:24   pass
rules_partition       14:50   fail (fail)
scan_shift_partition  14:50   pass
bumps                 15:52   pass
signoff_top           15:52   pass
rules_top             16:23   fail
flat_timing           16:23   fail
scan_shift_top        16:29   pass
reset_sim             16:40   pass
scan_ports            16:40   pass
scan_ports_case       16:40   pass
targets               16:40   pass
===================== ======= ===========

Sign-off of ``picrite_cluster``, last lines:

::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_ops_per_cycle=12 bench_macs_per_cycle=8 bench_cycles=2000 bench_remote_write_cycles=3 bench_remote_read_cycles=7 bench_dma_withheld_advances=42 synth_cells=26423 die_area_um2=8595.5 core_area_um2=8195.8 cell_area_um2=3206.8 wire_length_um=1.6534e+05 power_mw=12.88 period_ns=1.1625 setup_slack_ns=0.011141 hold_slack_ns=0.005633 timed_endpoints=8828 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS picrite_cluster: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Sign-off of ``picrite``, last lines:

::

    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: bench_ops_per_cycle=12 bench_macs_per_cycle=8 bench_cycles=2000 bench_remote_write_cycles=3 bench_remote_read_cycles=7 bench_dma_withheld_advances=42 synth_cells=9708 die_area_um2=72875 core_area_um2=71650 cell_area_um2=2246.6 wire_length_um=3.2463e+05 power_mw=70.508 period_ns=1.1625 setup_slack_ns=0.031829 hold_slack_ns=0.003148 timed_endpoints=14255 exceptions=12 excepted_endpoints=852 max_delays_ns=1.1625
    SIGNOFF PASS picrite: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The project's own checks of this run:

======================== ============================================================
Step                     Result
======================== ============================================================
``rules_partition``      fail: 43 clock segments below M5; no unpadded cell, no wire
                         on a reserved track, no misaligned partition track
``scan_shift_partition`` pass: 4 chains of 519, 518, 518 and 518 flip-flops
``rules_top``            fail: 52 clock segments below M6; no unpadded cell, no wire
                         on a reserved track, no misaligned partition track
``flat_timing``          fail: func setup -25.0 ps at SS on 2 paths (TNS -40.6 ps),
                         hold +16.5 ps at SS and +4.6 ps at FF; shift setup
                         +612.0 ps, hold +6.7 ps at FF; clk over 10,811 registers:
                         insertion 337.7 to 400.5 ps (mean 363.4), skew 62.9 ps at
                         SS, 47.4 ps at FF
``scan_shift_top``       pass: 20 chains
``reset_sim``            pass: four-state reset simulation and the reset edge check
``scan_ports``           pass: 20 top chains, 4 partition chains, 0 faults
``scan_ports_case``      pass: each bad case fails with its own fault
``targets``              pass: utilization 48.11%, 0 of 471 input registers over
                         10 um (worst 8.78 um), SLVT 0.67% / 0.10% / 0.60%,
                         channels 11.568 and 11.904 um, remote latencies 3 and 7
                         cycles
======================== ============================================================

Every figure equals ``eco-top-5``'s at the top and ``clean-4``'s at the
partition: the sign-off figures that ``--record`` wrote to
``runs/signoff.csv`` are the same to the last digit at both levels, as are
the flat timing table and the targets. The layout pictures in
``doc/images`` are drawn from this run's databases by
``scripts/layout_image.py``; three are byte for byte the committed ones, and
the top's placed picture is drawn again with the partitions and SRAMs
coloured.

With both levels at ``SIGNOFF PASS``, the release bars were applied to the
same build, each level in a run of its own (``signoff run
signoff/NAME.toml --release -j 4 --out build/signoff/release_NAME``, from
16:41 UTC, beside ``clean-9``). The partition's ended::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS picrite_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and the top's::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS picrite: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults


``clean-9``: trial ``model-slew-2``, commit 47c2288
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second trial of a partition model with an input slew limit, run as a
clean run beside ``clean-8`` (``make signoff NUM_THREADS=8``, 14:08 to
17:28 UTC). It ended ``signoff: 14 passed, 4 failed``: the top's sign-off,
flat timing and the rules check at both levels failed; the partition's
sign-off, both scan shift runs, the reset simulation, the scan-port checks
and the targets passed. The change (``flow/top_abstract.tcl``, ``flow/top.mk``,
``flow/settings_picrite.tcl``, ``flow/eco.tcl``): setup times taken at
150 ps of input slew and hold times at none, as in ``model-slew-1``; the
views that sign-off reads and that are handed over give every data input
that limit as its ``max_transition``, while the top's stages read a copy,
``flow_picrite_cluster_CORNER.lib``, limited to 100 ps, so that the repair
aims at 75 ps before the ECO and 90 ps in it. In ``model-slew-1`` the ECO
had aimed at 135 ps and left 4 inputs up to 174.4 ps. The ECO also sized up
clock leaves over 75 ps at SS rather than 100, since that trial had missed
the clock slew on one pin at 64.7 ps at TT.

The partition was built as in ``clean-8`` and signed off the same way
(``SIGNOFF PASS picrite_cluster: 27 passed``). The top:

=============================== ======================= =======================
Figure                          ``clean-8`` (no slew)   ``clean-9`` (150 ps)
=============================== ======================= =======================
global route, setup before and  -91.3 and +33.4 ps      -249.6 and +8.8 ps
after its repair
hold buffers of the clock stage 2,874 and 2             2,264 and 5
and of global route             478 and 7               1,328 and 40
ECO: setup and hold read from   +32.2 and -2.1 ps       -11.5 and -1.0 ps
sign-off's extraction
ECO: clock leaves sized up      0                       1 (``clkbuf_leaf_4_clk``,
                                                        115.4 ps at SS)
placed cells, wire              15,626, 324,631 um      16,968, 327,979 um
sign-off                        ``SIGNOFF PASS``, 28    ``SIGNOFF FAIL``, 27
                                                        passed, slack failed
sign-off setup, func, SS        +31.8 ps                +0.9 ps (``bundle_valid``
                                                        to ``u_cluster2/adv``)
sign-off hold, FF               +3.1 ps                 -3.1 ps (``bundle_lsu[47]``
                                                        to ``u_input_buffer.
                                                        entry1[315]``)
sign-off electrical             pass                    pass: every partition
                                                        input under 150 ps,
                                                        worst at TT 87.5 ps
sign-off clock slew, TT         34.7 ps                 36.2 ps
static drop VDD, VSS            2.02%, 2.46%            2.02%, 2.46%
flat, func setup at SS          -25.0 ps, 2 paths       +13.6 ps
flat, func hold at FF           +4.6 ps                 -7.3 ps, 3 paths
flat, skew and insertion at SS  62.9 and 400.5 ps       73.6 and 412.8 ps
rules check, top                52 clock segments       95 clock segments
=============================== ======================= =======================

The model did what it was meant to: the top now closes against setup times
that hold at the slews it drives, flat setup met with 13.6 ps to spare, and
no partition input exceeded the limit. What failed is hold at FF on top
input ports into the input buffer's registers: ``bundle_lsu[47]`` reaches
``u_input_buffer.entry1[315]`` through one hold buffer and the port buffer,
and that register's clock comes 256.8 ps after the edge through its clock
gate's tree. The ECO's hold repair, on sign-off's extraction before the
ECO's route, ended with every endpoint at +4.9 ps or more (the worst
``entry1[314]``); after the ECO's route sign-off read -3.1 ps at
``entry1[315]``, and flat timing -7.3 ps, its input delays starting 4.3 ps
earlier (218.3 ps at FF against 222.6 ps in sign-off's path), with
``entry1[314]`` at -1.7 ps and ``scan_in[17]`` into an SI pin at -0.1 ps.
The flow's own report after the ECO already read -2.6 ps there. Timed
afterwards at FF alone, as sign-off times it (an OpenROAD session on the
run's databases: ``5_route.odb`` with sign-off's extraction before the ECO,
``6_final.odb`` with its final extraction), the path went from +1.0 to
-3.1 ps:

============================== ================= =================
Path to ``entry1[315]``, FF    before the ECO    after it
============================== ================= =================
input delay's reference clock  223.8 ps          222.6 ps
port net ``bundle_lsu[47]``    9.0 fF, 12.2 ps   5.8 fF, 7.5 ps
``hold11697`` (BUFx2)          24.4 ps           21.0 ps
port buffer (BUFx2)            13.4 ps           18.4 ps
clock at the register          256.5 ps          256.8 ps
hold slack                     +1.0 ps           -3.1 ps
============================== ================= =================

``hold11697`` did not move; the path's wires changed in the ECO's route,
the port net losing 3.2 fF and the port buffer's output net gaining 0.6 fF. The ECO's hold repair judged the path on the wires
before its route, and with both corners loaded in one session, which read
the neighbouring ``entry1[314]`` 1.1 ps better than FF alone (-1.0 against
-2.1 ps before the repair). A repair that keeps a margin for the nets that
its own route may change, judged at FF alone, is the next step; the run was
not repeated, since a clean run takes three and a half hours.
Release 1.0 keeps the model at no slew, and the change is reverted on
``main`` (commit 8ed3e60). Flat timing stays open.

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
