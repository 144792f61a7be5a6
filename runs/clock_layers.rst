Clock layers
============

The SoC's rules put every clock net above the leaf level on M5 and M6 in the
partition and on M6 and M7 at the top, at double spacing. The rules check
(``scripts/rules_check.tcl``) allows lower-layer wire only within 1.0 um of
one of the net's own pins, as pin access. Release 1.1 (``clean-10``) left
43 segments below M5 in the partition and 78 below M6 at the top. The three
attempts before it (trunk routed alone, straps spread, lower layers blocked
but for windows round the trunk pins) worked on the router. This record
traces each segment first and fixes the causes that the trace shows.

Trace
-----

``scripts/rules_trace.tcl`` reads the rules check's full listing
(``RULES_LISTED=1000``) and the routed database, and gives each segment its
net's driver and sinks, the pin zones (1.0 um round a pin) that it enters,
its distance from its own pins, and what covers the clock-usable tracks of
the trunk layer above it (straps, other clock nets, signal nets). It was run
on the final databases of ``clean-10``, and the rules check also on each
level's trunk-stage, route and ECO databases.

========================================= ======= ================================= ============
Partition, ``clean-10``                   Count   Where the segment lies            Longest (um)
========================================= ======= ================================= ============
register file gates and their root nets   29      another trunk net's pin zone      2.03
unit gate roots (ALU, MAC, LSU, operand)  7       5 in another net's zone, 2        1.68
                                                  between two pins of its own net
main tree and delay line                  4       another trunk net's pin zone      1.50
return buffer gate roots                  3       another trunk net's pin zone      2.27
total                                     43
========================================= ======= ================================= ============

Every segment already stands in the trunk stage's database, and the route
and the ECO keep them. Reading the placement showed the cause. The
register file has 24 registers, each behind its own clock gate, and the
tree builder gave each gated subtree the same shape: the gate, a root
buffer beside it, and four first-level buffers at the centroids of the
register's four quadrants. Since every register's bits are spread alike
over the same 50 x 27 um, the 24 subtrees stacked: the gates and root
buffers of each group of eight registers stood within 2 x 3 um, and the
eight first-level buffers of a quadrant within 3 x 3 um, in twelve such
clusters. The windows that the trunk stage leaves open below M5 round each
trunk pin joined across a cluster, and a trunk net passing through it ran
M3 or M4 jogs in a neighbour's window, 1.4 to 6.9 um from its own pins.
Above those spots the clock-usable M5 and M6 tracks (one in four, between
the reserved tracks) were taken by straps and by the other 23 subtrees'
trunks. The two segments between pins of one net lie on two-pin nets
whose pins stood 1.2 to 1.4 um apart in neighbouring rows, where the
joined windows let the router link them below M5.

========================================= ======= ================================= ============
Top, ``clean-10``                         Count   Where the segment lies            Longest (um)
========================================= ======= ================================= ============
hub, network, input buffer, DMA and flag  23      another trunk net's pin zone      4.12
gates
delay lines into the register tree        13      another trunk net's pin zone      1.46
register tree nets that the ECO routed    12      5 away from any pin, 7 in         12.02
                                                  another net's zone
coefficient memory gate roots             11      6 in another net's zone, 5        1.91
                                                  between two pins of its own net
partition clock driver                    10      another trunk net's pin zone      1.97
                                                  (beside the notch)
APB clock and APB gates                   9       another trunk net's pin zone      1.84
total                                     78
========================================= ======= ================================= ============

At the top the trunk stage left 70. The first ECO pass sized up the driver
of one register-tree leaf, ``clkbuf_leaf_4_clk``, whose clock pins read
115.4 ps of slew at SS on sign-off's extraction, and routed that buffer's
input net ``clknet_1_0_0_clk`` and its output net again with the signal
nets and no lower layer blocked: 9 segments came new, one of them 12.0 um
of M4. The other 69 have the partition's cause. The delay lines that
balance the register tree against the partitions stand as rows of abutting
buffers whose windows make one corridor, the coefficient memory's root
buffers stand in pairs, and beside the notch the partition driver's net
runs past the hub's and the read network's gates and buffers. The
partition's clock pin is on M4, like its other pins, two layers below the
top's trunk, so each of the four drops from M6 to it is pin access. None of
the 78 lies within a partition pin's allowance: the driver net's 10
segments lie 20 to 28 um from its pins.

Pictures of a typical spot at each level, from ``clean-10``'s final DEF by
``scripts/clock_spot_image.py`` (the net's trunk wires blue, its wires below
the trunk red, the other clock nets' wires grey):

* ``doc/images/clock_spot_picrite_cluster_clean10.png``:
  ``clknet_0_regfile.gen_register[9].gate.gated_clk`` at (23, 21) to
  (30, 28) um, dropping from M5 to an M3 and M4 detour through the windows of
  the register 11 subtree's first-level buffer.
* ``doc/images/clock_spot_picrite_clean10.png``: ``clock_partitions`` at
  (204.5, 112) to (213.5, 121) um, beside the notch, on M3 to M5 through the
  windows of the read network's gate and root buffer.

Fix
---

Two of the three causes are fixed where they arise.

* Spread trunk cells (``flow/trunk_cells.tcl``, called by both levels'
  clock stages once the clock rule is on). Every cell with a pin on a net
  above the leaf level keeps a zone of 1.0 um (the window's reach plus the
  gap below) round it that no other trunk cell's zone enters. A cell that
  drives the next one alone (a clock gate and its root buffer, a delay
  line) forms one chain, seated in one row with a site between cells, so
  that the net between them stays within pin access. A unit stays where
  it is when its zone is free and otherwise takes the nearest free place on
  the site grid within 20 um. The cells are FIRM while the others are
  legalized round them and are released afterwards.
* Parted windows (``rules_trunk_windows`` in ``flow/rules.tcl``). Each trunk
  pin's window below the trunk is cut back midway towards any other pin's
  window, of its own net or another, so that 0.1 um stays between them.
  The pins of one cell and of cells that abut in a row keep one window.

The ECO's class was not fixed. Sizing the slow leaves in the top's clock
stage (``top_size_clock_leaves``, now shared by the clock stage's trial and
the ECO in ``flow/top_views.tcl``), on placement parasitics, sized the same
leaf, ``clkbuf_leaf_4_clk`` at 111.5 ps, but its registers were then clocked
earlier, the mean register arrival that the port budgets count from fell by
about 15 ps at global route, and global route's hold repair put two more
buffers on ``bundle_valid``'s path into ``u_cluster2``: its setup fell from
+10.7 ps (spread cells alone) to -14.6 ps at global route. That path is the
top's thinnest at sign-off (+1.6 ps in ``clean-10``), so the sizing stays in
the ECO. Routing the ECO's changed trunk nets again within their own
windows, as a second detailed route in the ECO's session, wrote the same
wires again (78 segments, as before).

Trials
------

The clock, global route and trunk stages were run on copies of
``clean-10``'s build at the trial's commit (6 to 12 threads, outside the
build folder), and the rules check read each trunk-stage database.

================================================ =========== ===========
Trunk stage                                      Partition   Top
================================================ =========== ===========
``clean-10``                                     43          70
parted windows alone                             116 router  10 router
                                                 violations  violations
                                                 left, run   left, run
                                                 stopped     stopped
spread cells, parted windows (``trial-11``)      19          25
================================================ =========== ===========

With the windows parted but the cells still clustered, the trunk route
could not settle: after 15 passes the partition still had 106 violations,
mostly M4 spacing and end-of-line keep-out, and the top's stayed at 8 to 10
over its last five passes. Once the cells were spread it reached no violation in three
passes at both levels. The partition's clock stage then read a skew of
38.5 ps and an insertion of 251.5 ps at SS after repair, against 33.1 and
243.3 ps in ``clean-10``, and global route ended at +4.8 ps of setup and
-1.7 ps of hold after repair, against -0.8 and +1.6 ps. At the top, 172 of
263 units moved, up to 19.4 um, and global route ended at +10.7 ps of setup
and +9.1 ps of hold after repair, against +8.8 and +10.0 ps.

The 19 segments left in the partition's trial are all jogs of 0.04 to
1.97 um on M3 and M4 inside another trunk pin's window, where the net
passes over the window on M5 and steps down to change tracks. Routing such
nets again with only their own windows open was tried in two ways and
dropped. In the session of the first route, a second detailed route wrote
the same wires again. In a session of its own, the routed nets' wires met
the new obstructions in 2,716 violations at the first pass. The trunk stage
now counts these nets in its log.

Release runs
------------

``clean-11`` (commit b1e25a8, ``make signoff NUM_THREADS=8`` in a fresh
clone and an empty build folder, from 06:33 UTC) built both features from
synthesis. A trial of commit 9e854fa at 6 threads (``trial-12``, the same
flow with the temporary folders outside the build) ended alike, figure for
figure where both were read.

=================================== ================ =================================
Figure                              ``clean-10``     ``clean-11`` (``trial-12``)
=================================== ================ =================================
partition sign-off                  PASS             PASS, 28 passed
partition setup, hold               +11.1, +5.6 ps   +8.2, +4.8 ps
partition cell area, wire           3,206.8 um2,     3,220.5 um2, 166,930 um
                                    165,340 um
partition clock, flow's report      40.9 ps skew,    48.8 ps skew, 244.4 ps insertion
at SS                               240.1 ps         (budgets 50 and 260)
partition segments below M5         43               19
top setup after detailed route      n/a              -87.0 ps (``bundle_valid`` into
                                                     ``u_cluster2/adv``)
top setup before ECO pass 2         n/a              -31.4 ps (-35.3 ps)
top build                           finished         stopped in ECO pass 2 on
                                                     RSZ-0074
top segments below M6               78               37 at the route and the first ECO
=================================== ================ =================================

The 19 partition segments are jogs inside another trunk pin's window:
12 on the register file's root nets, 4 on the return buffers' and 3 on
the main tree. The top failed on its thinnest path. The new partition's
model gives ``adv`` other setup and hold times, its registers' clock having
moved with the spread cells, and the top's hold repair put six buffers on
the path where ``clean-10`` has two, on ``advance_next``, which drives ``adv`` of all four
partitions from ``bundle_valid`` through the step control, and its setup
to ``u_cluster2`` went. ECO pass 1 won back 52 to 56 ps. Pass 2's
``repair_timing`` then stopped on RSZ-0074: it found a route to only one
of two pins of net ``_03598_``, driven by ``_14538_``, on that path. A
fix at that cause was not made: it needs the top to drive the four ``adv``
inputs from their own cells, or the partition's ``adv`` registers clocked
as before, and a run of its own. The trunk-cell spreading and the parted
windows are therefore off at both levels (``trunk_spread_radius 0``,
``trunk_window_gap 0``), and ``clean-12`` (commit 018d8eb) rebuilt release
1.1 with every figure unchanged, 43 and 78 segments among them.

* ``doc/images/clock_spot_picrite_cluster.png``: a spot of ``clean-11``'s
  partition with the cells spread, drawn as the pictures above.

The partition's padding on ``adv``
----------------------------------

A trial (``partition-adv``) on a copy of ``clean-13``'s partition build (its synthesis,
placement and scan databases equal byte for byte), with both features on
in the partition alone, was run through its trunk stage at 4 threads
and stopped in detailed route. Timing the two global-route databases at SS with their
global-route parasitics (``report_checks -to advance$_DFF_P_/D -path_delay
min``) shows where ``adv`` changes. Its register keeps its leaf
(``clkbuf_2_3__f_clk_regs``) and its clock arrival (260.3 ps, against
261.9 ps with the features on), but the partition's own hold repair puts
two delay cells between the pin and the register, and they take 107.9 ps
in ``clean-13`` and 126.2 ps with the features on::

  clean-13                                  features on
   72.08   75.37 ^ hold2837/Y (HB4xp67)      84.10   87.62 ^ hold2918/Y (HB4xp67)
   32.19  107.56 ^ grt_hold_1303820/Y        38.22  125.85 ^ grt_hold_2684056/Y
    0.29  107.86 ^ advance$_DFF_P_/D          0.33  126.18 ^ advance$_DFF_P_/D

The partition pads every input for an outside path of no delay at the
mean clock arrival, which sign-off's port entry binds (an input's
``-min`` may not exceed 0). ``adv`` comes from the farthest cell of the
top, so its outside path is long, and the same padding that serves a short
input costs the top's thinnest path its setup. With the cells spread, the
register sits 2.4 um lower and the first delay cell's load grew. That is
about 18 ps of the 75.5 ps by which ``clean-11``'s top fell behind
``clean-13``'s after detailed route (-87.0 against -11.5 ps); the rest came
with the top's own hold buffers on ``advance_next`` and was not traced
further. The next step, not yet tried, is to meet ``adv``'s hold inside the
partition by its register's clock (an earlier leaf) in place of delay cells.

The top's features alone (``clean-14``)
---------------------------------------

``clean-14`` is ``make signoff NUM_THREADS=6`` on commit 69b1a4e in a fresh
clone and an empty build folder, beside ``clean-13`` (from 17:36 UTC). It
spreads the top's trunk cells and parts its windows, and leaves the
partition as in ``clean-13``, so that the partition's model and its
padding on ``adv`` stay as they were. The partition came out equal to
``clean-13``'s in every figure.

The clock stage moved 172 of 263 trunk units, up to 19.4 um, and the trunk
stage left 7 trunk nets with wire below M6 outside their own windows,
against 33 in ``clean-13``. Global route ended at +10.7 ps of setup and
+9.1 ps of hold (``clean-13``: +8.8 and +10.0 ps), detailed route at
-24.9 ps on the flow's final report (-11.5 ps), the first ECO pass at
-10.8 ps and the second at +1.2 ps on the flow's estimate, both times on
``adv`` of ``u_cluster0`` and ``u_cluster2``. Sign-off passed with +2.8 ps
of setup and +3.1 ps of hold (``clean-13``: +1.6 and +5.4 ps).

Flat timing failed on skew. Setup and hold were met in both modes (func
+13.5 ps at SS and +3.1 ps at FF), but the latest register's insertion rose
from 412.8 to 486.0 ps at SS and the skew from 73.6 to 149.2 ps (122.6 ps at
FF), against the target of 100 ps::

  flat: clk  at ss: 10811 registers (8292 in the partitions), insertion min 336.9, mean 370.0, max 486.0, skew 149.2 (max - min), worst path skew 232.9
  flat:      insertion 486.0 against 595: met; skew 149.2 against 100: MISSED

The flow's final report names the latest register
``u_hub_stage.slot_alu[23]$_DFF_P_`` at 520.6 ps, where ``clean-13``'s
latest is ``u_dma.request1[63]$_DFF_P_`` at 444.8 ps: spreading moved the
hub stage's gated subtree, whose root net is among the trunk nets, and
nothing balanced it again afterwards. The top's features are therefore off
again (commit b0df1cb, whose tree equals c341d8d's), and the release stays
on ``clean-13``.

The rules check fell only from 78 to 69 segments below M6, because the ECO
now routes more of the register tree again:

======================================================= ======= =========
Net                                                     Count   Cause
======================================================= ======= =========
``clknet_1_1_0_clk_regs``                               27      ECO pass 1
                                                                routed it
                                                                again with
                                                                no guide
``clknet_leaf_4_clk``                                   15      leaf sized
                                                                in the ECO
``clknet_1_0_0_clk``                                    2       the same
``clock_partitions``                                    12      beside the
                                                                notch
hub, input buffer, write network, APB counters, delay   13      pin zones
line                                                            that still
                                                                join
total                                                   69
======================================================= ======= =========

Of the 69, 44 lie on the three nets that the ECO routed again, which it
does with the signal nets and no lower layer blocked, so the ECO's own
route is now the first cause to fix at the top. In pass 1 the router found
``clknet_1_1_0_clk_regs`` open with no guide and routed it globally from
scratch. The other 25 equal in number the 25 that the top's trial left at
its trunk stage; they were not compared segment by segment.

The side effects at their causes
--------------------------------

The three side effects that kept the features off in release 1.2 were
traced again, each on the databases of ``clean-13`` and ``clean-14``, and
the first two have a fix in the flow (commits 17cf925 and a27f1d1); the
third is traced to its cause, with a guard in the trunk stage but no fix
(d0d7627, reverted in 6868b18). The features are on again at both levels
(930202c). Timing figures below are
the flow's own, at SS for setup and FF for hold, read from the global-route
databases with global-route parasitics unless said otherwise.

The ``adv`` path
~~~~~~~~~~~~~~~~

Timing ``clean-13``'s top at FF on sign-off's extraction shows what its
hold repair served. The path from the input ``bundle_valid`` into
``u_cluster2/adv`` had 246.2 ps of hold slack, and every partition's
``adv`` pin 121 ps or more, because each partition pads its own inputs for
an outside path of no delay. The two buffers at the start of the path,
``hold9774`` and ``hold9775`` (23.7 and 19.7 ps at SS at global route),
were put there for four registers beside the notch that share its first
nets: ``u_input_buffer.head_valid`` (24.5 ps of hold slack with them),
``u_apb_core.accept_seen`` (26.7), ``u_step_control.advance`` (45.3) and
``u_input_buffer.full`` (46.3). repair_timing walks the failing path from
its start and puts its delay on the first net it may change, in front of
every load of that net that leads on to the failing register; on a chain
of single-load nets that delays the whole path, the branch into the
partitions too. The same held for the hub's registers that share nets
with the partitions' data inputs.

The partition's own padding on ``adv`` was read as well. At FF its
``advance`` register is clocked at 148.2 ps, 30.5 ps after the register
that the port budget counts from, and the two delay cells take 59.1 ps,
leaving 16.2 ps of hold slack. Clocking that register earlier would take
away as much setup at the top as it gives back in delay cells, both
scaling alike from FF to SS, and sign-off holds a register on a port path
within 30 ps of the mean arrival, so that step was not taken.

The fix (``flow/hold_stems.tcl``) holds every net that leads through gates
to a partition's data input (all but the clock and the scan enable) while
the top repairs hold, in the clock stage, at global route and in the ECO,
so that the delay goes on the branch to the failing register. A register
or SRAM pin that hangs directly on such a net takes a delay cell at the
pin, and the repair runs once more for what that cell leaves. On a copy of
``clean-13``'s top (``trial-13``, clock stage and global route again at 3
threads, features off), 5,300 nets were held, the buffers on
``bundle_valid``'s path were gone, its setup into ``u_cluster2/adv`` at
global route went from +8.8 to +15.4 ps, and global route's hold cells
from 3,637 to 2,890, with hold met to 6.8 ps. On a copy of ``clean-14``'s
top (``trial-14``, top features on), the first version left eight
coefficient memory data pins on such nets 2.7 to 10.4 ps short of hold,
since SRAM pins were not mended yet; the version committed mends them. The
ECO's path through it was run once, as the top's first ECO pass on a copy
of ``clean-13``'s routed top and its sign-off extraction (4 threads, features
off): it held 5,693 nets, mended none, and went on to the detailed route;
that pass's result was not read.

The ECO's route of clock nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clean-14``'s first ECO pass sized ``clkbuf_leaf_10_clk_regs`` (117.5 ps
of clock-pin slew at SS on sign-off's extraction) and ``clkbuf_leaf_4_clk``
(117.8 ps). The swap changed the pins of their input nets, which lie above
the leaf level; the incremental global route left ``clknet_1_1_0_clk_regs``
without guides, the ECO routed every net globally to give it some, and the
detailed route took it and the other changed nets with the signal nets and
no lower layer blocked: 44 of the 69 segments. The leaves are now sized at
global route (``flow/top_grt.tcl``), on global-route parasitics, before the
trunk stage routes their input nets within the clock rule. In ``trial-14``
global route read 168.3 and 145.7 ps on the same two leaves and sized
both. The repairs then stopped on the swapped cells' parasitics
(EST-0104), inside the incremental route, outside it, and after a second
global route in the same session; so the stage now saves the sized design
and routes it again in a session of its own. Placement parasitics, as in
the clock stage, flag only ``clkbuf_leaf_4_clk`` (111.5 ps), which is why
the sizing stays out of the clock stage. The ECO still sizes a leaf that
sign-off's extraction finds slow, and logs it.

Balance after spreading
~~~~~~~~~~~~~~~~~~~~~~~

Spreading did not unbalance the tree itself: on placement parasitics the
latest top register after repair moved from 446.1 ps (``clean-13``) to
451.8 ps (``clean-14``). The hub stage's lateness came with the global
route. In ``clean-14`` the gated subtree's net
``clknet_2_2__leaf_u_hub_stage.stage_clk``, which joins six leaf buffers
about 100 um apart, took 322.6 um of guides on M6 and M7, up the east side
and back along the die's north edge, for pins that a spanning tree joins
in 198.9 um (``clean-13``: 206.3 um, through the central channel, where in
``clean-14`` 17 signal nets took M6). Its far leaf buffer then took
182.6 ps at global route and 164.0 ps at sign-off, against 65 ps, and the
registers under it were the latest of the die.

The detour does not follow the features. ``trial-14``'s first global
route (top features on) took the net direct, a global route of
``clean-14``'s own clock-stage database at 2 threads took it direct
(219.4 um), and the same at 3 threads detoured (322.6 um), as did the
second session of ``trial-14``'s global route after the leaf sizing
(344.9 um, hub stage leaves up to 585.2 ps, where the latest leaves beside them
read 477 ps). A trial pointed at the trunk's rule of double spacing in the
global route, with which a trunk net needs two free tracks in every cell it
crosses: the same 3-thread route of ``clean-14``'s clock-stage database
without the rule on the trunk nets gave the hub net 220.6 um, and the write
network's subtree net ``clknet_1_0__leaf_u_write_network.stage_clk``
133.4 um against 159.0. Commit d0d7627 made the top's global route take the trunk nets without
their rule, put back at once, and the trunk stage route them with it, alone,
on those guides. With that and the two other fixes, ``trial-14``'s global
route (both sessions at 4 threads, on ``clean-14``'s partition) sized
``clkbuf_leaf_4_clk`` alone (131.0 ps), took the hub net direct, and ended
with the top's registers clocked from 403.3 to 478.5 ps at SS (``clean-14``:
408.9 to 570.5 ps), setup +20.0 ps and hold +10.0 ps (``clean-14``: +10.7 and
+9.1 ps), setup into ``u_cluster2/adv`` +39.4 ps and into ``u_cluster0/adv``
+84.1 ps (+38.4 and +10.7 ps), and 3,954 hold cells (3,478).

The rule is not the cause, and without it the global route no longer held
the trunk nets to M6 and M7. In ``clean-15``'s global route (the full run of
d0d7627 at 11 threads, on its own partition) the hub net detoured again, to
361.9 um of guides on M5 to M7 along the die's north edge, 157.9 um of them
on M5, below the trunk layers,
and the hub stage's leaves read 643 to 650 ps at SS against 470 to 484 ps
for the latest others; the repairs then worked against that (setup -153.5
and hold -135.2 ps before them, +26.9 and +10.0 ps after). Across the central
channel (a window of x 128 to 132 um, y 100 to 122 um) 54 signal nets had
guides on M6 in ``clean-15``, against 21 in ``clean-13`` and 26 in
``clean-14``, and the net's direct way west to its leaves in the channel
between C2 and C3 is M6 along that channel, the only horizontal trunk layer
there. The trunk stage's detour check, which counts guides on the trunk
layers only, did not see the net, whose M6 and M7 guides alone came within
its bound. So the cause that stands is the signal nets filling the central
channel's M6 before the trunk is routed; commit 6868b18 reverts d0d7627, and
a fix that gives the trunk that layer first, before the repairs, is not
done. The check in the trunk stage stays as a guard for a detour on the
trunk layers, as in ``clean-14``. Two further steps were tried and not kept: rerouting a
detoured net in the incremental global route, with its driver pin
reconnected and ``-infinite_cap``, changed no guide; reading back a guide
file with the detoured nets routed alone gave parasitics that the repair
could not build trees from (RSZ-0074). As a last guard, the trunk stage
routes a trunk net again, alone, where its guides on the trunk layers
still exceed its spanning tree by a quarter and 20 um
(``flow/trunk_detours.tcl``); on ``clean-14``'s global-route database that
gave the hub net 196.7 um. A net rerouted there has been timed at global
route on its longer guides, which the ECO then repairs from sign-off's
extraction.

``trial-14``'s trunk stage (4 threads) routed ``clknet_0_clk`` (79.2 um of
guides on M6 and M7 for a spanning tree of 45.5 um),
``clknet_1_0__leaf_u_write_network.stage_clk`` (157.3 for 120.4 um) and
``clknet_leaf_1_clk`` (115.1 for 80.7 um) again alone, to 45.6, 105.5 and
78.7 um, and ended with no routing violation after four passes. The rules
check on its database found 34 segments below M6 (``trial-11``: 25 at the
same stage; ``clean-13``: 70):

=============================================== ======= ==========================
Net                                             Count   Class
=============================================== ======= ==========================
``clock_partitions``                            12      beside the notch
``clknet_1_1_0_clk``                            7       register tree root
``clknet_0_clk_regs``                           6       register tree root
``clknet_0_clk``                                4       rerouted alone
``clknet_1_0_0_clk``                            2       register tree root
``clknet_0_u_write_network.stage_clk``          2       gate root
``clknet_0_u_coef_memory.coef_clk``             1       gate root
total                                           34
=============================================== ======= ==========================

These were counted, not traced segment by segment; the classes of item 4
of this attempt (the partition's jogs in another pin's window, the
partition clock driver beside the notch, pin zones that still join) were
not worked on in this round.

The partition with the features on (``clean-15``)
-------------------------------------------------

``clean-15`` is ``make signoff NUM_THREADS=11 SIGNOFF_JOBS=6`` in a fresh
clone of 930202c with an empty build folder, from 02:43 UTC. The clone took
a27f1d1 and d0d7627 at 03:33 UTC, during the partition's detailed route;
those commits change only ``flow/top_grt.tcl`` and ``flow/hold_stems.tcl``,
which no partition stage before the ECO reads, so the partition's stages
are those of a fresh run of d0d7627. Its ECO, sign-off and checks ran after
the update. The partition came out as in ``clean-11``:

=================================== ================ ================
Figure                              ``clean-13``     ``clean-15``
=================================== ================ ================
partition sign-off                  PASS, 28 passed  PASS, 28 passed
setup, hold (sign-off)              +11.1, +5.6 ps   +8.2, +4.8 ps
cell area, wire                     3,206.8 um2,     3,220.5 um2,
                                    165,340 um       166,930 um
clock at SS, flow's final report    40.9 ps skew,    48.8 ps skew,
                                    240.1 ps         244.4 ps
                                    insertion        insertion
segments below M5                   43               19
scan shift                          4 chains pass    4 chains pass
=================================== ================ ================

The partition's setup margin fell by 2.9 ps and its skew rose by 7.9 ps to
within 1.2 ps of its budget of 50 ps: the spread trunk cells stand up to
19.2 um from where the tree builder put them (259 of 308 units moved), and
the trunk nets between them are longer. The rules check found 19 segments
below M5, as many as ``clean-11``, whose 19 were jogs in another trunk
pin's window; ``clean-15``'s were not traced segment by segment. The trunk
stage reported 11 nets with wire below M5
outside their own windows and no net detoured.

The top's build of ``clean-15`` had passed its trunk stage and was in
detailed route when this was written. Its global route is d0d7627's, with
the hub net detoured as above; the trunk stage routed three other trunk
nets again alone and left the hub net's wire at 356.0 um on M6 and M7
(175.1 and 180.9 um). The rules check on the trunk-stage database found 23
segments below M6 (``clean-13``: 70 at the same stage): 5 on
``clock_partitions``, 5 on ``clknet_1_1_0_clk``, 3 on
``clknet_0_u_hub_stage.stage_clk``, 2 each on
``clknet_0_u_dma.response1_clk``, ``clknet_0_u_apb.scratch_clk``,
``clknet_0_pclk`` and ``clknet_0_clk``, and one each on the write network's
and the input buffer's gate roots. The top then reached its first ECO
pass's final database, whose rules check found 23 segments below M6, as
at the trunk stage; the ECO sized no clock leaf, and its sign-off
extraction read 354.5 ps of slew at the inputs of the hub stage's leaf
buffers on the detoured net, against a limit of 320 ps. The run stopped in
the second ECO pass when the session ended, and the top was not signed off.

The detour fixed before the repairs (``trial-15``)
--------------------------------------------------

Commit 6f4c97f routes a detoured trunk net again in the top's global
route, before any repair (``flow/grt_detours.tcl``). After the first
global route, a trunk net whose guides on the trunk layers exceed its
pins' spanning tree by the trunk stage's bounds (a quarter and 20 um) is
routed again in the global router's incremental mode with no bound on
capacity. The incremental route takes only nets whose pins changed, so the
net loses one load pin for a first round and gets it back in a second. A
trial on ``clean-14``'s clock-stage database at 3 threads, where the net
detours, showed the way: 322.6 um of guides became 197.8 um for a spanning
tree of 198.9 um, and the global route still reported no overflow, so the
direct way west along the channel between C2 and C3 had room. The
incremental route does not keep a net to the clock layers, though: it put
38 um of the hub net on M5 and 15 um on M4. The repairs time the net on
that route, whose length is the direct way's, and before the stage saves
its database each net routed again takes guides on the trunk layers from a
global route of its own with every other net held, as the trunk stage's
guard does.

``trial-15`` ran the global route of 6f4c97f on a copy of ``clean-15``'s
clock-stage database at 11 threads, the thread count of ``clean-15`` and of
the release run, whose clock-stage database it equals where the partition
does:

=================================== =================== ===================
Figure at global route              ``clean-15``        ``trial-15``
=================================== =================== ===================
hub net after the first route       361.9 um on M5 to   348.8 um on M6 and
                                    M7 (spanning tree   M7
                                    199.2 um)
hub net when the stage ends         as above            196.7 um on M6 and
                                                        M7
other nets routed again             none                ``clknet_leaf_1_clk``
                                                        (108.3 to 72.4 um,
                                                        spanning tree
                                                        73.1 um)
worst setup, hold before repair     -153.5, -135.2 ps   -82.4, -8.9 ps
worst setup, hold after repair      +26.9, +10.0 ps     +20.6, +10.0 ps
hold cells inserted at global route not read            318
top registers at SS                 not read            216.1 to 468.0 ps
clock leaves sized                  not read            none
=================================== =================== ===================

``clean-15``'s figures are of d0d7627's global route, without the trunk's
spacing rule. With the rule, ``trial-15``'s first route detoured the hub
net as well, as did a route of the same database at 2 threads (348.8 um,
156 um of it on M6 and 172 on M7), so the detour does not come from the
rule or its removal.

``trial-15``'s trunk stage, run at 4 threads on that database, found no
trunk net detoured, routed the trunk with no violation, and left 25
segments below M6 by the rules check. ``scripts/rules_trace.tcl`` put
every one of them inside another trunk pin's window: 17 on
``clock_partitions`` beside the notch (x 203 to 216 um, y 106 to 142 um),
5.9 to 35.5 um from its own pins, where it passes over the windows of the
register tree's delay line (``delaybuf_11_clk``, ``delaybuf_12_clk``) and
of the input buffer's gate subtree and steps down to M2 to M5 to change
tracks (the longest 2.1 um on M2); 4 on ``clknet_leaf_0_clk`` beside an
APB counter gate; 2 on ``clknet_0_u_dma.response1_clk``; one each on
``clknet_leaf_1_clk`` and ``clknet_0_u_coef_memory.coef_clk``. This is the
class that the partition's 19 segments fall in.

The classes that remain (``clean-16``, ``trial-16``)
----------------------------------------------------

With the three side effects fixed, the release run ``clean-16``
(``runs/release.rst``) left 19 segments below M5 in the partition and 25
below M6 at the top. ``scripts/rules_trace.tcl`` put every one of the 44
inside another trunk pin's window, the class of item 4's partition jogs:
a trunk net passes over a window on the lowest trunk layer and steps down
into it to change tracks.

============================================== ======= ======================================
Net, ``clean-16``                              Count   Where the segment lies
============================================== ======= ======================================
partition: register file gate roots            12      M3 and M4 jogs of 0.04 to 1.97 um in
(``gen_register`` 10, 13, 16, 17, 19, 20,              the windows of neighbouring register
21, 23)                                                gates and their root buffers
partition: return buffer gate root             4       M4, 0.22 to 0.41 um, in windows of the
(``gen_entry[2]``)                                     other entries' gates and the DMA slot
                                                       gate
partition: main tree (``clknet_2_1_0_clk``,    3       M4, 0.22 um, in the windows of the
``clknet_2_2_0_clk``)                                  delay line, the remote clock subtree
                                                       and a register gate
top: ``clock_partitions``                      17      M2 to M5, up to 2.1 um, beside the
                                                       notch (x 203 to 216 um, y 106 to
                                                       142 um), 5.9 to 35.5 um from its own
                                                       pins, in the windows of the register
                                                       tree's delay line and the input
                                                       buffer's gate subtree
top: ``clknet_leaf_0_clk``                     4       M4 and M5 beside an APB counter gate
top: ``clknet_0_u_dma.response1_clk``          2       M4 and M5 beside its own driver, in
                                                       its gate's window
top: ``clknet_leaf_1_clk``,                    2       M5, 0.28 um each, in the hub stage's
``clknet_0_u_coef_memory.coef_clk``                    and the capture gate's windows
============================================== ======= ======================================

The top's rules check read 25 at the trunk stage, 25 after the detailed
route and 25 after each ECO pass, the same segments each time: neither ECO
pass routed a trunk net again (item 2 of the attempt).

The step that this trace points at is a window that a passing net cannot
use to change tracks. ``trial-16`` ran the partition's trunk stage on a copy
of ``clean-16``'s global-route database at 3 threads with the windows on
M4, the layer under the trunk, cut to 0.3 um round each pin while M2 and M3
kept 0.9 um (a change to ``flow/drt_trunk.tcl`` in the trial's copy only,
not committed):

========================================= ============= =============== ===============
Partition trunk stage                     ``clean-16``  0.3 um on M4    0.15 um on M4
========================================= ============= =============== ===============
router passes to no violation             3             7               not reached: 96
                                                                        after 11 passes,
                                                                        stopped
segments below M5 (rules check)           19            11              not read
========================================= ============= =============== ===============

At 0.3 um, 6 of the 11 left are single track changes of 0.22 um on M4
within 0.9 um of another trunk pin; at 0.15 um the router could no longer
reach some pins. The step was judged at the trunk stage only and is not
in release 1.3: it changes the partition, whose build the release had
finished, and a full run with it did not fit in the session. The top's
``clock_partitions`` class was not tried: the same window step applies to
its M5, and keeping the delay line and the input buffer's gates off the
driver's route would need the top's trunk cells placed round it.

Pictures of ``clean-16``'s final DEFs by ``scripts/clock_spot_image.py``
(the net's trunk wires blue, its wires below the trunk red):

* ``doc/images/clock_spot_picrite_cluster_clean16.png``:
  ``clknet_0_regfile.gen_register[13].gate.gated_clk`` at (36.5, 23) to
  (44.5, 31) um, its 1.97 um M4 jog, the partition's longest.
* ``doc/images/clock_spot_picrite_clean16.png``: ``clock_partitions`` at
  (206.5, 128.5) to (218.5, 143.5) um beside the notch, with its M2 to M5
  jogs through the delay line's and the input buffer's windows.
