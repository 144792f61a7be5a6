Picrite-RF integration guide
============================

``picrite`` is the execution datapath of the base-station DSP core as one
hard macro in ASAP7. It runs at 860.16 MHz (``clk``, period 1162.5 ps) with an
APB port on its own 100 MHz clock (``pclk``), and takes one decoded VLIW
bundle per cycle from the program sequencer, which you place in the notch at
its north-east corner. Inside, four copies of the hardened partition
``picrite_cluster`` sit around the hub with its two coefficient SRAMs. You
integrate the top level alone. The partition's views are handed over as well,
because the top is built and signed off with them and your flat timing needs
them.

Every figure below comes from seven runs: ``eco-cluster-2`` (the partition
and its sign-off, which the clean runs ``clean-4``, ``clean-8`` and
``clean-10`` reproduced figure for figure), ``eco-top-2`` (the top's
floorplan, pins and first grid), ``eco-top-3`` (the top's first clock tree
on the final grid), ``eco-top-5`` (release 1.0's top), ``clean-10``,
``clean-17`` (release 1.3) and ``clean-18`` (release 1.4).
The top's outline, placement and pins are read from the floorplan stage,
which the top runs share. Each table names its run.

Release 1.1 (commit dcaa52c) is the clean run ``clean-10``, ``make
signoff`` from a clean clone and an empty build folder. It rebuilt both
levels, passed sign-off at both and met flat timing of both levels in both
modes. Its partition is release 1.0's to the byte. Its top differs from
release 1.0's in the partition's timing model, whose setup times are taken
at 150 ps of input slew (see "Estimates"), and in its ECO, so the top's
timing and clock figures below are ``clean-10``'s. The rules check stays
open (see "Open items").

Release 1.2 (commit c341d8d) is the clean run ``clean-13``. It holds
release 1.1's design with later build scripts, and every figure below came
out equal in it, the rules check's 43 and 78 clock segments included. Both
levels passed sign-off and the release bars, and flat timing was met.

Release 1.3 (commit 582111b) is the run ``clean-17``. It changes the DMA
logic of both levels, so that a request hit by a core reset is performed
whole or not at all (Picrite-RF interface, section Resets), and spreads the
trunk cells of both clock trees. Both levels were laid out again on the same
outlines, pins and grid. The clock arrivals, the sign-off results, the flat
timing and the power figures below are ``clean-17``'s.

Release 1.4 (commit 5628b29) is the run ``clean-18``. It changes the top's
DMA engine alone, so that the port takes a request in its first open cycle
after a port clear at R2, and holds release 1.3's partition byte for byte.
The top's clock arrivals, sign-off result, flat timing and power figures
below are ``clean-18``'s. Its hand-off views are the ones to take.

Outline and placement
---------------------

Outline
~~~~~~~

The die is a 330.624 x 220.416 um rectangle with its north-east corner cut out
by a notch of 115.718 x 88.166 um for the sequencer, 35% of the width by 40% of
the height. Its corners, counter-clockwise from the origin, are read from the
top's floorplan database (``eco-top-2``):

====== ======= =======
Corner x (um)  y (um)
====== ======= =======
1      0       0
2      330.624 0
3      330.624 132.250
4      214.906 132.250
5      214.906 220.416
6      0       220.416
====== ======= =======

The LEF abstract gives the bounding box as its size and keeps every
obstruction inside the outline, so the notch is free on every layer. On M5
and M6 each obstruction stops short of an edge of the bounding box by the
distance from that edge to the level's nearest metal on the layer, at most
0.5 um (``flow/abstract_edges.tcl``); the abstract's log lists the distances.
A route of yours that enters that margin keeps its spacing to the block's
metal, and a via stack above a port pin at the edge fits there. Your
floorplan must treat the notch as outside the macro, because the kit's
technology file has no overlap layer to describe the outline.

Partitions and memories
~~~~~~~~~~~~~~~~~~~~~~~

Each partition is 92.544 x 92.880 um with a core of 90.342 x 90.720 um, and
holds 27,097 placed cells at a utilization of 48.11% at its final database
(``eco-cluster-2``). Its signal pins lie on M4 along the southern half of its
east edge. C1 is mirrored about the y axis so that its pins face the hub, like
those of the other three.

========================================== ====== =========== ======= ======= ======= =======
Instance                                   Role   Orientation x0 (um) y0 (um) x1 (um) y1 (um)
========================================== ====== =========== ======= ======= ======= =======
``u_cluster0``                             C0     R0          5.952   11.520  98.496  104.400
``u_cluster1``                             C1     MY          214.848 11.520  307.392 104.400
``u_cluster2``                             C2     R0          5.952   115.968 98.496  208.848
``u_cluster3``                             C3     R0          110.400 115.968 202.944 208.848
``u_coef_memory.gen_bank[0].sram.macro``   bank 0 MY          117.312 15.360  134.032 99.360
``u_coef_memory.gen_bank[1].sram.macro``   bank 1 R0          179.136 15.360  195.856 99.360
========================================== ====== =========== ======= ======= ======= =======

The origin of each instance is its lower-left corner (x0, y0), also for C1.
Source: floorplan report and log of ``eco-top-2``.

The top's own cells stand in the bands and channels around the partitions:

=========================================================== ==========
Band or channel                                             Width (um)
=========================================================== ==========
South band, below C0 and C1                                 11.520
Central channel, between C0 and C2                          11.568
North band, above C2 and C3                                 11.568
West band, west of C0 and C2                                5.952
Channel between the west and east columns, C2 to C3         11.904
Channel between C3 and the notch                            11.962
Strip under the notch, C1 to the notch                      27.850
East band, east of C1                                       23.232
=========================================================== ==========

Source: floorplan log of ``eco-top-2``.

Keep-outs
~~~~~~~~~

Keep your cells and wires out of the outline, except for wires on the
reserved tracks described below. The notch belongs to you. Inside the block,
the top's rows stop about 2.16 um from each partition and SRAM, its M5 and M6
straps stop 1.08 um from each partition, and no top cell stands in a 10.8 um
square at each partition corner where a pin wall begins. These keep-outs are
the block's own and ask nothing of you.

Layers and reserved tracks
--------------------------

The top routes signals on M1 to M7 and the partitions on M1 to M6. Signal pins
are on M4 on the vertical edges and on M5 on the horizontal edges. Supply pins
are the M7, M8 and M9 straps, and M8 and M9 carry power only. M7 joins the
partitions' M6 supply pins. At both levels the VDD and VSS straps on M5 and M6
lie half a strap pitch apart, between the reserved tracks. The partition's
positions are in its own frame in R0, and the top's from the die's origin:

===== ========= ======== ======== ============================================================
Layer Level     Width    Pitch    Position
===== ========= ======== ======== ============================================================
M5    partition 0.024 um 1.536 um first VDD at x 1.344 um, VSS 0.768 um east of each VDD
M6    partition 0.032 um 2.048 um first VDD at y 1.536 um, VSS 1.024 um north of each VDD
M5    top       0.024 um 1.536 um first VSS at x 1.344 um, VDD 0.768 um east of each VSS
M6    top       0.032 um 2.048 um first VSS at y 1.536 um, VDD 1.024 um north of each VSS
M7    top       0.544 um 10.8 um  VSS from x 3.78 um and VDD from x 9.18 um, and a VDD and VSS
                                  pair across the centre line of each partition column's M6
                                  supply pins, at x 52.203, 156.651 and 261.141 um
M8    top       1.6 um   12.5 um  VDD from y 12.5 um, so on every bump row, and VSS 2.6 um
                                  north of each VDD; north of the notch each runs on to the
                                  notch's west edge, x 214.906 um
M9    top       1.6 um   25 um    VSS from x 7.33 um and VDD from x 19.83 um
===== ========= ======== ======== ============================================================

Source: the power grid stages of ``eco-cluster-2`` and ``eco-top-3``.

One track in four on M5 and M6 is reserved across the whole outline. The
block puts no wire on these tracks and its power straps sit between them, so
you may route over the block on them. Both grids start at the die's edge, and
the partitions' origins lie on whole periods of the grid, so their reserved
tracks fall on the top's.

===== ========== ======== =================== ======== ====== ===================
Layer Direction  Pitch    First track centre  Period   Tracks Last track centre
===== ========== ======== =================== ======== ====== ===================
M5    vertical   0.048 um x = 0.096 um        0.192 um 1,722  x = 330.528 um
M6    horizontal 0.064 um y = 0.128 um        0.256 um 861    y = 220.288 um
===== ========== ======== =================== ======== ====== ===================

Source: the reserved-track obstructions that ``flow/apply_rules.tcl`` placed in
the top's floorplan database of ``eco-top-2``. The top's clock rule (double
spacing for clock nets above the leaf level) uses M6 and M7, and the
partitions' uses M5 and M6. The rules check of ``eco-cluster-2`` found no
signal wire on a reserved track in the partition. The top's rules check of
``clean-18`` found no signal wire on a reserved track and 15 clock segments
below M6, which ``signoff/pending`` lists.

Pins
----

The 677 signal pins lie on four edges, each in the sequencer's pin order.

=================== ====== ===== ================================== =============================================
Edge                Layer  Pins  Span (um)                          Ports
=================== ====== ===== ================================== =============================================
West                M4     127   y 98.076 to 122.268                clocks, resets, scan, APB
South               M5     145   x 129.024 to 184.320               DMA
West of the notch   M4     194   y 134.268 to 218.412               bundle (ALU, MAC and LSU slots)
South of the notch  M5     211   x 216.768 to 328.320               stall, flags, ``bundle_valid``,
                                                                    ``bundle_coef``, the rest of the bundle
=================== ====== ===== ================================== =============================================

The floorplan stage places the pins. The spans above come from the floorplan
database of ``eco-top-2``, and the pin tables at the end of this guide, which
give every pin with its coordinates, were written from the final database of
the release run ``clean-8`` and equal those written from ``clean-10``'s; the
floorplan and the tables agree pin for pin.

Port budgets
~~~~~~~~~~~~

Each budget is the part of the cycle that belongs to your side of the port.
An input budget is the latest arrival at the pin after the clock edge, and an
output budget is the time your side needs from the pin to its capturing
register, setup included. An input may change no earlier than the edge, and
an output is timed for a hold requirement of 0 ps at your register. The edge
is the clock at the block's register nearest the mean clock arrival inside
the block (see Clocks).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - func
     - shift
   * - ``bundle_valid``, ``bundle_alu``, ``bundle_mac``, ``bundle_lsu``, ``bundle_coef``
     - clk
     - in
     - 465 ps
     - 4 ns
   * - ``seq_stall``, ``seq_flag_valid``, ``seq_flag``
     - clk
     - out
     - 520 ps
     - 4 ns
   * - ``dma_req_valid``, ``dma_req_write``, ``dma_req_addr``, ``dma_req_wdata``, ``dma_rsp_ready``
     - clk
     - in
     - 620 ps
     - 4 ns
   * - ``dma_req_ready``, ``dma_rsp_valid``, ``dma_rsp_rdata``, ``dma_rsp_error``
     - clk
     - out
     - 620 ps
     - 4 ns
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - pclk
     - in
     - 4 ns
     - 4 ns
   * - ``prdata``, ``pready``, ``pslverr``
     - pclk
     - out
     - 4 ns
     - 4 ns
   * - ``scan_mode``, ``scan_en``
     - clk
     - in
     - held low
     - held high
   * - ``scan_in[0]`` to ``[18]``
     - clk
     - in
     - hold only
     - 4 ns
   * - ``scan_out[0]`` to ``[18]``
     - clk
     - out
     - hold only, held at 0
     - 4 ns
   * - ``scan_in[19]``, ``scan_out[19]``
     - pclk
     - in, out
     - hold only
     - 4 ns
   * - ``rst_n``, ``presetn``
     - none
     - in
     - see Resets
     - see Resets

In func, ``scan_en`` is held at 0, so no ``scan_in`` reaches a register's
data and each ``scan_out`` is held at 0 by an AND with ``scan_en``. The
constraints therefore declare the setup paths from every ``scan_in`` and to
every ``scan_out`` false in func, and keep their hold checks as for the other
ports. ``scripts/scan_ports_check.tcl`` proves both conditions on the final
netlists of both levels.

The block is timed with 35 ps of setup and 10 ps of hold uncertainty and a
derate of 5% each way (10% on the SRAMs), in both modes. The clock period is
10 ns for both clocks in shift. Each input is driven by a
``BUFx4_ASAP7_75t_L`` and each output is loaded with 5 fF. Give the block a
driver at least that strong and a load no larger, or time the ports again with
your own. The constraints of each mode and corner, with the reference register
named, come with the views.

Clocks
------

``clk`` and ``pclk`` enter on the west edge. ``clk`` runs on a top trunk on
M6 and M7 to the four partition clock pins, the hub and the strip under the
notch, and each partition has its own tree on M5 and M6. ``pclk`` clocks the
APB block alone. The two clocks are asynchronous. Every crossing between them
is a two-flop synchronizer or data held steady by a four-phase handshake, so
you need not relate them and must not balance one against the other.

The port budgets count from the mean clock arrival at the block's registers.
Balance the registers of yours that exchange data with the block to these
arrivals after the clock pin:

===== ================ ================ ================ =====================================
Clock SS               TT               FF               Port registers
===== ================ ================ ================ =====================================
clk   345.4 ps         264.2 ps         218.3 ps         within 32.4 ps of the mean at SS
pclk  117.3 ps         87.3 ps          70.2 ps
===== ================ ================ ================ =====================================

Source: sign-off of the top, ``clean-18``. In release 1.3 (``clean-17``)
they were 348.0, 266.4 and 220.1 ps, in releases 1.1 and 1.2
(``clean-10``) the ``clk`` arrivals were 380.9, 290.3 and 238.7 ps, and in
release 1.0 (``eco-top-5``) 367.6, 278.9 and 228.2 ps, so rebalance your
registers if you built against an earlier release.

Through the hierarchy, ``clk`` runs on the top's trunk to the four partition
clock pins and then on each partition's own tree:

================================= ================ ================ ============= =================
Figure                            SS               FF               Budget at SS  Run
================================= ================ ================ ============= =================
Top trunk to the C0 to C3 pins    136.2 to 145.3   97.4 to 106.0                  ``clean-18``
Partition tree, earliest register 190.5 ps         110.2 ps                       ``clean-17``
Partition tree, mean              205.6 ps         120.9 ps                       ``clean-17``
Partition tree, insertion         227.9 ps         133.9 ps         260 ps        ``clean-17``
Partition tree, skew              37.3 ps          23.7 ps          50 ps         ``clean-17``
================================= ================ ================ ============= =================

Over all ``clk`` registers of the block, flat timing of both levels reads:

========= ================ ================ ================ =========================
Corner    Insertion        Mean             Skew             Budget
========= ================ ================ ================ =========================
SS        381.9 ps         351.3 ps         67.0 ps          595 ps insertion, 100 ps
                                                             skew
FF        245.6 ps         224.7 ps         51.5 ps
========= ================ ================ ================ =========================

Source: flat timing (``scripts/flat_timing.tcl``) on ``clean-18``. The
table above is from the final reports of ``clean-17``'s partition and
``clean-18``'s top.

Resets
------

Each domain has its own reset, and you may assert either alone. ``rst_n``
resets the core domain and ``presetn`` the APB domain. Both are active low and
enter a synchronizer of four flip-flops, so they may assert at any time and
act only at edges of their own clock. Hold ``rst_n`` low for at least 16
``clk`` cycles at power-up. The block bounds its own path from each reset pin
to its synchronizer at 1162.5 ps and has no hold requirement on either, so
they need no budget from you. ``scan_mode`` holds both synchronized resets
inactive.

The core reset acts at four ``clk`` edges, counted from the first edge after
``rst_n`` changes:

==== ============================ ==========================================
Edge When                         What the ports do
==== ============================ ==========================================
E1   third after ``rst_n`` falls  ``seq_stall`` goes high and
                                  ``dma_req_ready`` low, so no bundle and no
                                  DMA request is taken from then on
E2   fourth after ``rst_n`` falls the logic behind the ports is reset, and
                                  ``seq_flag`` and ``seq_flag_valid`` clear
R1   fifth after ``rst_n`` rises  the logic leaves reset
R2   sixth after ``rst_n`` rises  ``seq_stall`` and ``dma_req_ready`` follow
                                  the block's state again
==== ============================ ==========================================

While the core reset is held, every DMA request accepted before E1 is
answered, with ``dma_rsp_error`` high where it was not performed. Take those
responses before the core reset has been held for 16 cycles, when the DMA
port state is cleared. An APB access to a ``clk`` register completes with
``pslverr`` high and ``prdata`` zero while STATUS bit 0 is 1. The APB reset
clears the APB domain alone, holds ``pready`` and ``pslverr`` low, and leaves
the core running. Drive the setup phase of the first APB access no earlier
than the cycle after the fourth ``pclk`` edge after ``presetn`` rises, so that
the fifth edge or a later one samples it. The full
rules are in the Picrite-RF interface, section Resets, and the reasons in the
Picrite-RF plan, section Resets.

Power
-----

The block has one supply pair, VDD and VSS, at 0.63 V at SS. You feed it on
M9 at the SoC's bump sites, with one point for each rail every 50 um. The
block's grid is built and its drop analysed with a source at each of these
points. The VDD grid points lie at x = 25 + 50i um and y = 25 + 50k um, and
the VSS grid points 25 um east of them, at x = 50 + 50i um on the same rows.
Each source sits on the rail's M9 strap nearest its grid point, and none lies
in the notch. The list of points is ``signoff/picrite_bumps.toml``. The top's
final stage writes it again from the routed M9 straps, and ``make signoff``
fails when the two differ.

================================================ ================= =====================
Figure                                           Value             Run
================================================ ================= =====================
Power on the workload at SS (estimate)           70.52 mW          ``clean-18``
Current per rail, average (estimate)             112 mA            ``clean-18``
Power of one partition at SS (estimate)          12.89 mW          ``clean-17``
Static drop budget, partition                    0.5% (3.15 mV)
Static drop budget, top                          2.5% (15.75 mV)
Static drop, partition                           0.25% VDD         ``clean-17``
                                                 (1.59 mV), 0.27%
                                                 VSS (1.71 mV)
Static drop, top with the partitions' current    2.02% VDD         ``clean-18``
                                                 (12.7 mV), 2.46%
                                                 VSS (15.5 mV)
================================================ ================= =====================

The drops of the two levels add at a partition's cells, so the 3% of the
specification (18.9 mV) is split between them.

Test
----

Every register but the reset synchronizers is a scan flip-flop. The block has
20 chains. No chain crosses a clock domain, so none has a lockup element.
``scan_en`` selects the scan data and enables every clock gate, and each
``scan_out`` is gated by ``scan_en``, so it is 0 in functional operation. Tie
``scan_mode`` and ``scan_en`` low in functional operation. Shift at 100 MHz
on both clocks, the frequency at which shift mode is timed.

=============== ================================== ====== ====== ================
Chains          Through                            Clock  Length Output
=============== ================================== ====== ====== ================
0, 4, 8, 12     C0, C1, C2, C3, chain 0 of each    clk    519    inverted
1, 5, 9, 13     C0, C1, C2, C3, chain 1 of each    clk    518    true
2, 6, 10, 14    C0, C1, C2, C3, chain 2 of each    clk    518    true
3, 7, 11, 15    C0, C1, C2, C3, chain 3 of each    clk    518    true
16              top ``clk`` registers              clk    838    true            
17              top ``clk`` registers              clk    839    inverted        
18              top ``clk`` registers              clk    838    true            
19              top ``pclk`` registers             pclk   79     inverted        
=============== ================================== ====== ====== ================

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The partition chains
run from the top pin straight into the partition and back, with no top
register on them. An inverted output shifts out the complement of what went
in. The lengths and the register order of the chains are in
``build/picrite_cluster/scan_chains.txt`` (``eco-cluster-2``) and
``build/picrite/scan_chains.txt`` (``eco-top-2``). The polarity of the
partition chains comes from the scan shift simulation of ``eco-cluster-2``
through the partition's routed netlist, which passed on its 4 chains. The
scan shift simulation of ``eco-top-2`` through the routed netlists of both
levels passed on all 20 chains.

Sequencer
---------

The sequencer in the notch drives the bundle port and reads the stall and
flags. Its obligations are those of the Picrite-RF interface:

.. list-table::
   :header-rows: 1

   * - Obligation
     - Section of the interface
   * - A bundle is taken at the end of a cycle with ``bundle_valid`` high and ``seq_stall`` low.
     - Sequencer interface
   * - A bundle presented while ``seq_stall`` is high is not taken, so present it again.
     - Bundle timing, Stall
   * - Send five more bundles, NOPs if need be, before reading the flags of a bundle, and six NOP bundles before going idle.
     - Bundle timing, Gaps in the bundle stream
   * - Read ``seq_flag`` in the cycle of its ``seq_flag_valid`` strobe.
     - Bundle timing, Flags
   * - Expect longer steps on remote-write and RGET conflicts and on DMA escalation.
     - Bundle timing, Conflicts and freezes
   * - Treat the pipeline contents as lost after a core reset.
     - Resets, Core reset

Views
-----

Build the views of each level from its final database with::

  make views LEVEL=picrite_cluster
  make views LEVEL=picrite

Each goal reads ``build/LEVEL/6_final.odb`` and its netlist, parasitics and
GDS, and never rebuilds them, so run ``make final`` for the level first. It
writes into ``build/LEVEL/views``:

==================================== ================================================
File                                 Content
==================================== ================================================
``LEVEL.gds``                        layout
``LEVEL.lef``                        abstract: outline, pins, supply pins, and
                                     obstructions with the reserved tracks open
                                     and the strap layers' obstructions drawn
                                     back from the edges to the nearest metal
``LEVEL_ss.lib``, ``_tt``, ``_ff``   timing models in func mode with ``scan_en``
                                     free, written without input drivers
``LEVEL.v``                          netlist
``LEVEL.spef``                       parasitics, one file for every corner, since
                                     the kit has one extraction rule set
``LEVEL_MODE_CORNER.sdc``            constraints of func and shift at SS, TT and
                                     FF, with the reference register named
``manifest.txt``                     each file with its corner, mode and source,
                                     the commit, whether the tree was clean, the
                                     sign-off record that read the database, and
                                     checksums
==================================== ================================================

Times in the constraints are in ps and loads in fF, as in the kit's Liberty.
The partition's abstract and timing models are the ones the top is built and
signed off with. In the partition's models each data input's setup time is
taken at 150 ps of input slew and its hold time at none, and each data input
carries 150 ps as its ``max_transition`` (see "Estimates"). The partition goal copies them from the top's abstract
folder, and stops if the abstract's stamps do not record the partition's
database by its content or if its LEF differs from one written from that
database. Each timing model is written with ``scan_en`` free,
so it carries the scan arcs as well as the functional ones. In the partition's
models of ``eco-cluster-2`` each ``scan_out`` has an arc from ``clk`` and an
arc from ``scan_en``, and no output is left without an arc. The manifest names
the outputs without an arc in each model. With 4 threads each goal takes about
2.3 minutes.

The views of each level are written from the database that its sign-off reads
(the lock check, which compares the project with its locked limits, counts
among the checks):

========= ================================== ================ ================ =================
Level     Sign-off                           Setup, func, SS  Hold, FF         Run
========= ================================== ================ ================ =================
partition ``SIGNOFF PASS``, 28 checks passed +14.6 ps         +2.8 ps          ``clean-17``
top       ``SIGNOFF PASS``, 29 checks passed +7.9 ps          +3.3 ps          ``clean-18``
========= ================================== ================ ================ =================

Manufacturability rules
-----------------------

Your floorplan carries the same three rules as the block: the clock rule, the
cell padding and the reserved tracks. Apply them with
``flow/apply_rules.tcl`` in an OpenROAD session that holds your database,
after the M5 and M6 track grids are made from the die's edge::

  read_db floorplan.odb
  set ::env(LEVEL) picrite
  source picrite/flow/apply_rules.tcl

``LEVEL`` picks the level's settings file. Set ``RULES_SETTINGS`` instead to
name a settings file of your own. The script creates the clock rule, pads
scan flip-flops, clock gates and cells with six or more signal pins by one
site on each side, and reserves every fourth M5 and M6 track from track 2. A rule already in the
database is kept, and reserved tracks that match only in part stop the script.
It prints the reserved tracks in die coordinates as in the table above. Two
parts are yours to repeat. Padding is not kept in the database, so source the
script in every session that places or legalizes cells. The clock rule goes
on the clock nets above the leaf level once your tree is built, with
``assign_ndr -ndr clock_double_spacing -net NAME`` for each.

Estimates
---------

These figures rest on models rather than on the layout alone, and are
estimates:

* Every slack and clock figure at the SRAMs. The kit's SRAM views are
  typical only, and a derate of 10% each way stands in for the corners.
* The power and the drop figures. Each SRAM counts with the specification's
  2 mW (256x32) or 5 mW (256x128), and each partition with the 12.89 mW of
  its own run (``clean-17``).
* The top's timing in its own sign-off, which sees each partition through its
  abstract and timing model. Flat timing of both routed netlists checks the
  same paths without the models.
* The partition's timing model in particular. Each data input has one setup
  time, taken at 150 ps of input slew, and one hold time, taken at none, and
  carries 150 ps as its ``max_transition``, so drive every partition input
  within that limit; in ``clean-18`` the worst was 91.7 ps at TT. Flat
  timing of both routed netlists reads the paths into the partitions with
  more room than the model: in ``clean-10`` the top's sign-off read +1.6 ps
  of setup on ``bundle_valid`` into ``u_cluster2`` and flat timing +13.6 ps
  at its worst path. Release 1.0's model took its setup times at no input
  slew, and there the top's sign-off read +31.8 ps where flat timing read
  -25.0 ps. Judge paths into the partitions by flat timing.

Open items
----------

The items that stand open are listed in ``signoff/pending``, each with its
figure and cause, and summed up in the Picrite-RF README, section Status.
Read them there, since they change with each sign-off run. An open item on
the top's static drop, clocks, electrical check or constrained ports concerns
you directly, because closing it may change the block's layout or its views.

Pin tables
----------

.. begin generated pin tables

.. Generated by python3 scripts/pin_table.py --db build/picrite/6_final.odb --update doc/integration.rst; do not edit by hand.

The tables below are generated from ``build/picrite/6_final.odb`` by ``python3 scripts/pin_table.py
--db build/picrite/6_final.odb --update doc/integration.rst``. Coordinates are the centre of the pin
shape in um from the die's origin, and each edge lists its pins in order along it, from south to
north or from west to east.

West edge
~~~~~~~~~

127 pins on M4, y from 98.076 to 122.268 um, at least 0.192 um apart: clk, rst_n, scan_mode,
scan_en, scan_in, scan_out, pclk, presetn, psel, penable, pwrite, paddr, pwdata, prdata, pready,
pslverr.

===== ============ === ====== ======= =====
Order Pin          Dir x (um) y (um)  Layer
===== ============ === ====== ======= =====
0     clk          in  0.096  98.076  M4
1     rst_n        in  0.096  98.268  M4
2     scan_mode    in  0.096  98.460  M4
3     scan_en      in  0.096  98.652  M4
4     scan_in[0]   in  0.096  98.844  M4
5     scan_in[1]   in  0.096  99.036  M4
6     scan_in[2]   in  0.096  99.228  M4
7     scan_in[3]   in  0.096  99.420  M4
8     scan_in[4]   in  0.096  99.612  M4
9     scan_in[5]   in  0.096  99.804  M4
10    scan_in[6]   in  0.096  99.996  M4
11    scan_in[7]   in  0.096  100.188 M4
12    scan_in[8]   in  0.096  100.380 M4
13    scan_in[9]   in  0.096  100.572 M4
14    scan_in[10]  in  0.096  100.764 M4
15    scan_in[11]  in  0.096  100.956 M4
16    scan_in[12]  in  0.096  101.148 M4
17    scan_in[13]  in  0.096  101.340 M4
18    scan_in[14]  in  0.096  101.532 M4
19    scan_in[15]  in  0.096  101.724 M4
20    scan_in[16]  in  0.096  101.916 M4
21    scan_in[17]  in  0.096  102.108 M4
22    scan_in[18]  in  0.096  102.300 M4
23    scan_in[19]  in  0.096  102.492 M4
24    scan_out[0]  out 0.096  102.684 M4
25    scan_out[1]  out 0.096  102.876 M4
26    scan_out[2]  out 0.096  103.068 M4
27    scan_out[3]  out 0.096  103.260 M4
28    scan_out[4]  out 0.096  103.452 M4
29    scan_out[5]  out 0.096  103.644 M4
30    scan_out[6]  out 0.096  103.836 M4
31    scan_out[7]  out 0.096  104.028 M4
32    scan_out[8]  out 0.096  104.220 M4
33    scan_out[9]  out 0.096  104.412 M4
34    scan_out[10] out 0.096  104.604 M4
35    scan_out[11] out 0.096  104.796 M4
36    scan_out[12] out 0.096  104.988 M4
37    scan_out[13] out 0.096  105.180 M4
38    scan_out[14] out 0.096  105.372 M4
39    scan_out[15] out 0.096  105.564 M4
40    scan_out[16] out 0.096  105.756 M4
41    scan_out[17] out 0.096  105.948 M4
42    scan_out[18] out 0.096  106.140 M4
43    scan_out[19] out 0.096  106.332 M4
44    pclk         in  0.096  106.524 M4
45    presetn      in  0.096  106.716 M4
46    psel         in  0.096  106.908 M4
47    penable      in  0.096  107.100 M4
48    pwrite       in  0.096  107.292 M4
49    paddr[0]     in  0.096  107.484 M4
50    paddr[1]     in  0.096  107.676 M4
51    paddr[2]     in  0.096  107.868 M4
52    paddr[3]     in  0.096  108.060 M4
53    paddr[4]     in  0.096  108.252 M4
54    paddr[5]     in  0.096  108.444 M4
55    paddr[6]     in  0.096  108.636 M4
56    paddr[7]     in  0.096  108.828 M4
57    paddr[8]     in  0.096  109.020 M4
58    paddr[9]     in  0.096  109.212 M4
59    paddr[10]    in  0.096  109.404 M4
60    paddr[11]    in  0.096  109.596 M4
61    pwdata[0]    in  0.096  109.788 M4
62    pwdata[1]    in  0.096  109.980 M4
63    pwdata[2]    in  0.096  110.172 M4
64    pwdata[3]    in  0.096  110.364 M4
65    pwdata[4]    in  0.096  110.556 M4
66    pwdata[5]    in  0.096  110.748 M4
67    pwdata[6]    in  0.096  110.940 M4
68    pwdata[7]    in  0.096  111.132 M4
69    pwdata[8]    in  0.096  111.324 M4
70    pwdata[9]    in  0.096  111.516 M4
71    pwdata[10]   in  0.096  111.708 M4
72    pwdata[11]   in  0.096  111.900 M4
73    pwdata[12]   in  0.096  112.092 M4
74    pwdata[13]   in  0.096  112.284 M4
75    pwdata[14]   in  0.096  112.476 M4
76    pwdata[15]   in  0.096  112.668 M4
77    pwdata[16]   in  0.096  112.860 M4
78    pwdata[17]   in  0.096  113.052 M4
79    pwdata[18]   in  0.096  113.244 M4
80    pwdata[19]   in  0.096  113.436 M4
81    pwdata[20]   in  0.096  113.628 M4
82    pwdata[21]   in  0.096  113.820 M4
83    pwdata[22]   in  0.096  114.012 M4
84    pwdata[23]   in  0.096  114.204 M4
85    pwdata[24]   in  0.096  114.396 M4
86    pwdata[25]   in  0.096  114.588 M4
87    pwdata[26]   in  0.096  114.780 M4
88    pwdata[27]   in  0.096  114.972 M4
89    pwdata[28]   in  0.096  115.164 M4
90    pwdata[29]   in  0.096  115.356 M4
91    pwdata[30]   in  0.096  115.548 M4
92    pwdata[31]   in  0.096  115.740 M4
93    prdata[0]    out 0.096  115.932 M4
94    prdata[1]    out 0.096  116.124 M4
95    prdata[2]    out 0.096  116.316 M4
96    prdata[3]    out 0.096  116.508 M4
97    prdata[4]    out 0.096  116.700 M4
98    prdata[5]    out 0.096  116.892 M4
99    prdata[6]    out 0.096  117.084 M4
100   prdata[7]    out 0.096  117.276 M4
101   prdata[8]    out 0.096  117.468 M4
102   prdata[9]    out 0.096  117.660 M4
103   prdata[10]   out 0.096  117.852 M4
104   prdata[11]   out 0.096  118.044 M4
105   prdata[12]   out 0.096  118.236 M4
106   prdata[13]   out 0.096  118.428 M4
107   prdata[14]   out 0.096  118.620 M4
108   prdata[15]   out 0.096  118.812 M4
109   prdata[16]   out 0.096  119.004 M4
110   prdata[17]   out 0.096  119.196 M4
111   prdata[18]   out 0.096  119.388 M4
112   prdata[19]   out 0.096  119.580 M4
113   prdata[20]   out 0.096  119.772 M4
114   prdata[21]   out 0.096  119.964 M4
115   prdata[22]   out 0.096  120.156 M4
116   prdata[23]   out 0.096  120.348 M4
117   prdata[24]   out 0.096  120.540 M4
118   prdata[25]   out 0.096  120.732 M4
119   prdata[26]   out 0.096  120.924 M4
120   prdata[27]   out 0.096  121.116 M4
121   prdata[28]   out 0.096  121.308 M4
122   prdata[29]   out 0.096  121.500 M4
123   prdata[30]   out 0.096  121.692 M4
124   prdata[31]   out 0.096  121.884 M4
125   pready       out 0.096  122.076 M4
126   pslverr      out 0.096  122.268 M4
===== ============ === ====== ======= =====

South edge
~~~~~~~~~~

145 pins on M5, x from 129.024 to 184.320 um, at least 0.384 um apart: dma_req_valid, dma_req_write,
dma_req_addr, dma_req_wdata, dma_req_ready, dma_rsp_valid, dma_rsp_ready, dma_rsp_error,
dma_rsp_rdata.

===== ================= === ======= ====== =====
Order Pin               Dir x (um)  y (um) Layer
===== ================= === ======= ====== =====
0     dma_req_valid     in  129.024 0.096  M5
1     dma_req_write     in  129.408 0.096  M5
2     dma_req_addr[0]   in  129.792 0.096  M5
3     dma_req_addr[1]   in  130.176 0.096  M5
4     dma_req_addr[2]   in  130.560 0.096  M5
5     dma_req_addr[3]   in  130.944 0.096  M5
6     dma_req_addr[4]   in  131.328 0.096  M5
7     dma_req_addr[5]   in  131.712 0.096  M5
8     dma_req_addr[6]   in  132.096 0.096  M5
9     dma_req_addr[7]   in  132.480 0.096  M5
10    dma_req_addr[8]   in  132.864 0.096  M5
11    dma_req_addr[9]   in  133.248 0.096  M5
12    dma_req_addr[10]  in  133.632 0.096  M5
13    dma_req_wdata[0]  in  134.016 0.096  M5
14    dma_req_wdata[1]  in  134.400 0.096  M5
15    dma_req_wdata[2]  in  134.784 0.096  M5
16    dma_req_wdata[3]  in  135.168 0.096  M5
17    dma_req_wdata[4]  in  135.552 0.096  M5
18    dma_req_wdata[5]  in  135.936 0.096  M5
19    dma_req_wdata[6]  in  136.320 0.096  M5
20    dma_req_wdata[7]  in  136.704 0.096  M5
21    dma_req_wdata[8]  in  137.088 0.096  M5
22    dma_req_wdata[9]  in  137.472 0.096  M5
23    dma_req_wdata[10] in  137.856 0.096  M5
24    dma_req_wdata[11] in  138.240 0.096  M5
25    dma_req_wdata[12] in  138.624 0.096  M5
26    dma_req_wdata[13] in  139.008 0.096  M5
27    dma_req_wdata[14] in  139.392 0.096  M5
28    dma_req_wdata[15] in  139.776 0.096  M5
29    dma_req_wdata[16] in  140.160 0.096  M5
30    dma_req_wdata[17] in  140.544 0.096  M5
31    dma_req_wdata[18] in  140.928 0.096  M5
32    dma_req_wdata[19] in  141.312 0.096  M5
33    dma_req_wdata[20] in  141.696 0.096  M5
34    dma_req_wdata[21] in  142.080 0.096  M5
35    dma_req_wdata[22] in  142.464 0.096  M5
36    dma_req_wdata[23] in  142.848 0.096  M5
37    dma_req_wdata[24] in  143.232 0.096  M5
38    dma_req_wdata[25] in  143.616 0.096  M5
39    dma_req_wdata[26] in  144.000 0.096  M5
40    dma_req_wdata[27] in  144.384 0.096  M5
41    dma_req_wdata[28] in  144.768 0.096  M5
42    dma_req_wdata[29] in  145.152 0.096  M5
43    dma_req_wdata[30] in  145.536 0.096  M5
44    dma_req_wdata[31] in  145.920 0.096  M5
45    dma_req_wdata[32] in  146.304 0.096  M5
46    dma_req_wdata[33] in  146.688 0.096  M5
47    dma_req_wdata[34] in  147.072 0.096  M5
48    dma_req_wdata[35] in  147.456 0.096  M5
49    dma_req_wdata[36] in  147.840 0.096  M5
50    dma_req_wdata[37] in  148.224 0.096  M5
51    dma_req_wdata[38] in  148.608 0.096  M5
52    dma_req_wdata[39] in  148.992 0.096  M5
53    dma_req_wdata[40] in  149.376 0.096  M5
54    dma_req_wdata[41] in  149.760 0.096  M5
55    dma_req_wdata[42] in  150.144 0.096  M5
56    dma_req_wdata[43] in  150.528 0.096  M5
57    dma_req_wdata[44] in  150.912 0.096  M5
58    dma_req_wdata[45] in  151.296 0.096  M5
59    dma_req_wdata[46] in  151.680 0.096  M5
60    dma_req_wdata[47] in  152.064 0.096  M5
61    dma_req_wdata[48] in  152.448 0.096  M5
62    dma_req_wdata[49] in  152.832 0.096  M5
63    dma_req_wdata[50] in  153.216 0.096  M5
64    dma_req_wdata[51] in  153.600 0.096  M5
65    dma_req_wdata[52] in  153.984 0.096  M5
66    dma_req_wdata[53] in  154.368 0.096  M5
67    dma_req_wdata[54] in  154.752 0.096  M5
68    dma_req_wdata[55] in  155.136 0.096  M5
69    dma_req_wdata[56] in  155.520 0.096  M5
70    dma_req_wdata[57] in  155.904 0.096  M5
71    dma_req_wdata[58] in  156.288 0.096  M5
72    dma_req_wdata[59] in  156.672 0.096  M5
73    dma_req_wdata[60] in  157.056 0.096  M5
74    dma_req_wdata[61] in  157.440 0.096  M5
75    dma_req_wdata[62] in  157.824 0.096  M5
76    dma_req_wdata[63] in  158.208 0.096  M5
77    dma_req_ready     out 158.592 0.096  M5
78    dma_rsp_valid     out 158.976 0.096  M5
79    dma_rsp_ready     in  159.360 0.096  M5
80    dma_rsp_error     out 159.744 0.096  M5
81    dma_rsp_rdata[0]  out 160.128 0.096  M5
82    dma_rsp_rdata[1]  out 160.512 0.096  M5
83    dma_rsp_rdata[2]  out 160.896 0.096  M5
84    dma_rsp_rdata[3]  out 161.280 0.096  M5
85    dma_rsp_rdata[4]  out 161.664 0.096  M5
86    dma_rsp_rdata[5]  out 162.048 0.096  M5
87    dma_rsp_rdata[6]  out 162.432 0.096  M5
88    dma_rsp_rdata[7]  out 162.816 0.096  M5
89    dma_rsp_rdata[8]  out 163.200 0.096  M5
90    dma_rsp_rdata[9]  out 163.584 0.096  M5
91    dma_rsp_rdata[10] out 163.968 0.096  M5
92    dma_rsp_rdata[11] out 164.352 0.096  M5
93    dma_rsp_rdata[12] out 164.736 0.096  M5
94    dma_rsp_rdata[13] out 165.120 0.096  M5
95    dma_rsp_rdata[14] out 165.504 0.096  M5
96    dma_rsp_rdata[15] out 165.888 0.096  M5
97    dma_rsp_rdata[16] out 166.272 0.096  M5
98    dma_rsp_rdata[17] out 166.656 0.096  M5
99    dma_rsp_rdata[18] out 167.040 0.096  M5
100   dma_rsp_rdata[19] out 167.424 0.096  M5
101   dma_rsp_rdata[20] out 167.808 0.096  M5
102   dma_rsp_rdata[21] out 168.192 0.096  M5
103   dma_rsp_rdata[22] out 168.576 0.096  M5
104   dma_rsp_rdata[23] out 168.960 0.096  M5
105   dma_rsp_rdata[24] out 169.344 0.096  M5
106   dma_rsp_rdata[25] out 169.728 0.096  M5
107   dma_rsp_rdata[26] out 170.112 0.096  M5
108   dma_rsp_rdata[27] out 170.496 0.096  M5
109   dma_rsp_rdata[28] out 170.880 0.096  M5
110   dma_rsp_rdata[29] out 171.264 0.096  M5
111   dma_rsp_rdata[30] out 171.648 0.096  M5
112   dma_rsp_rdata[31] out 172.032 0.096  M5
113   dma_rsp_rdata[32] out 172.416 0.096  M5
114   dma_rsp_rdata[33] out 172.800 0.096  M5
115   dma_rsp_rdata[34] out 173.184 0.096  M5
116   dma_rsp_rdata[35] out 173.568 0.096  M5
117   dma_rsp_rdata[36] out 173.952 0.096  M5
118   dma_rsp_rdata[37] out 174.336 0.096  M5
119   dma_rsp_rdata[38] out 174.720 0.096  M5
120   dma_rsp_rdata[39] out 175.104 0.096  M5
121   dma_rsp_rdata[40] out 175.488 0.096  M5
122   dma_rsp_rdata[41] out 175.872 0.096  M5
123   dma_rsp_rdata[42] out 176.256 0.096  M5
124   dma_rsp_rdata[43] out 176.640 0.096  M5
125   dma_rsp_rdata[44] out 177.024 0.096  M5
126   dma_rsp_rdata[45] out 177.408 0.096  M5
127   dma_rsp_rdata[46] out 177.792 0.096  M5
128   dma_rsp_rdata[47] out 178.176 0.096  M5
129   dma_rsp_rdata[48] out 178.560 0.096  M5
130   dma_rsp_rdata[49] out 178.944 0.096  M5
131   dma_rsp_rdata[50] out 179.328 0.096  M5
132   dma_rsp_rdata[51] out 179.712 0.096  M5
133   dma_rsp_rdata[52] out 180.096 0.096  M5
134   dma_rsp_rdata[53] out 180.480 0.096  M5
135   dma_rsp_rdata[54] out 180.864 0.096  M5
136   dma_rsp_rdata[55] out 181.248 0.096  M5
137   dma_rsp_rdata[56] out 181.632 0.096  M5
138   dma_rsp_rdata[57] out 182.016 0.096  M5
139   dma_rsp_rdata[58] out 182.400 0.096  M5
140   dma_rsp_rdata[59] out 182.784 0.096  M5
141   dma_rsp_rdata[60] out 183.168 0.096  M5
142   dma_rsp_rdata[61] out 183.552 0.096  M5
143   dma_rsp_rdata[62] out 183.936 0.096  M5
144   dma_rsp_rdata[63] out 184.320 0.096  M5
===== ================= === ======= ====== =====

West edge of the notch
~~~~~~~~~~~~~~~~~~~~~~

194 pins on M4, y from 134.268 to 218.412 um, at least 0.432 um apart: bundle_alu, bundle_mac,
bundle_lsu.

===== =============== === ======= ======= =====
Order Pin             Dir x (um)  y (um)  Layer
===== =============== === ======= ======= =====
0     bundle_alu[80]  in  214.810 134.268 M4
1     bundle_alu[81]  in  214.810 134.700 M4
2     bundle_alu[82]  in  214.810 135.132 M4
3     bundle_alu[83]  in  214.810 135.564 M4
4     bundle_alu[84]  in  214.810 135.996 M4
5     bundle_alu[85]  in  214.810 136.428 M4
6     bundle_alu[86]  in  214.810 136.860 M4
7     bundle_alu[87]  in  214.810 137.292 M4
8     bundle_alu[88]  in  214.810 137.724 M4
9     bundle_alu[89]  in  214.810 138.156 M4
10    bundle_alu[90]  in  214.810 138.588 M4
11    bundle_alu[91]  in  214.810 139.068 M4
12    bundle_alu[92]  in  214.810 139.500 M4
13    bundle_alu[93]  in  214.810 139.932 M4
14    bundle_alu[94]  in  214.810 140.364 M4
15    bundle_alu[95]  in  214.810 140.796 M4
16    bundle_alu[96]  in  214.810 141.228 M4
17    bundle_alu[97]  in  214.810 141.660 M4
18    bundle_alu[98]  in  214.810 142.092 M4
19    bundle_alu[99]  in  214.810 142.524 M4
20    bundle_alu[100] in  214.810 142.956 M4
21    bundle_alu[101] in  214.810 143.388 M4
22    bundle_alu[102] in  214.810 143.820 M4
23    bundle_alu[103] in  214.810 144.300 M4
24    bundle_alu[104] in  214.810 144.732 M4
25    bundle_alu[105] in  214.810 145.164 M4
26    bundle_alu[106] in  214.810 145.596 M4
27    bundle_alu[107] in  214.810 146.028 M4
28    bundle_alu[108] in  214.810 146.460 M4
29    bundle_alu[109] in  214.810 146.892 M4
30    bundle_alu[110] in  214.810 147.324 M4
31    bundle_alu[111] in  214.810 147.756 M4
32    bundle_alu[112] in  214.810 148.188 M4
33    bundle_alu[113] in  214.810 148.620 M4
34    bundle_alu[114] in  214.810 149.100 M4
35    bundle_alu[115] in  214.810 149.532 M4
36    bundle_alu[116] in  214.810 149.964 M4
37    bundle_alu[117] in  214.810 150.396 M4
38    bundle_alu[118] in  214.810 150.828 M4
39    bundle_alu[119] in  214.810 151.260 M4
40    bundle_mac[54]  in  214.810 151.692 M4
41    bundle_mac[55]  in  214.810 152.124 M4
42    bundle_mac[56]  in  214.810 152.556 M4
43    bundle_mac[57]  in  214.810 152.988 M4
44    bundle_mac[58]  in  214.810 153.420 M4
45    bundle_mac[59]  in  214.810 153.852 M4
46    bundle_mac[60]  in  214.810 154.332 M4
47    bundle_mac[61]  in  214.810 154.764 M4
48    bundle_mac[62]  in  214.810 155.196 M4
49    bundle_mac[63]  in  214.810 155.628 M4
50    bundle_mac[64]  in  214.810 156.060 M4
51    bundle_mac[65]  in  214.810 156.492 M4
52    bundle_mac[66]  in  214.810 156.924 M4
53    bundle_mac[67]  in  214.810 157.356 M4
54    bundle_mac[68]  in  214.810 157.788 M4
55    bundle_mac[69]  in  214.810 158.220 M4
56    bundle_mac[70]  in  214.810 158.652 M4
57    bundle_mac[71]  in  214.810 159.084 M4
58    bundle_mac[72]  in  214.810 159.564 M4
59    bundle_mac[73]  in  214.810 159.996 M4
60    bundle_mac[74]  in  214.810 160.428 M4
61    bundle_mac[75]  in  214.810 160.860 M4
62    bundle_mac[76]  in  214.810 161.292 M4
63    bundle_mac[77]  in  214.810 161.724 M4
64    bundle_mac[78]  in  214.810 162.156 M4
65    bundle_mac[79]  in  214.810 162.588 M4
66    bundle_mac[80]  in  214.810 163.020 M4
67    bundle_lsu[60]  in  214.810 163.452 M4
68    bundle_lsu[61]  in  214.810 163.884 M4
69    bundle_lsu[62]  in  214.810 164.364 M4
70    bundle_lsu[63]  in  214.810 164.796 M4
71    bundle_lsu[64]  in  214.810 165.228 M4
72    bundle_lsu[65]  in  214.810 165.660 M4
73    bundle_lsu[66]  in  214.810 166.092 M4
74    bundle_lsu[67]  in  214.810 166.524 M4
75    bundle_lsu[68]  in  214.810 166.956 M4
76    bundle_lsu[69]  in  214.810 167.388 M4
77    bundle_lsu[70]  in  214.810 167.820 M4
78    bundle_lsu[71]  in  214.810 168.252 M4
79    bundle_lsu[72]  in  214.810 168.684 M4
80    bundle_lsu[73]  in  214.810 169.116 M4
81    bundle_lsu[74]  in  214.810 169.596 M4
82    bundle_lsu[75]  in  214.810 170.028 M4
83    bundle_lsu[76]  in  214.810 170.460 M4
84    bundle_lsu[77]  in  214.810 170.892 M4
85    bundle_lsu[78]  in  214.810 171.324 M4
86    bundle_lsu[79]  in  214.810 171.756 M4
87    bundle_lsu[80]  in  214.810 172.188 M4
88    bundle_lsu[81]  in  214.810 172.620 M4
89    bundle_lsu[82]  in  214.810 173.052 M4
90    bundle_lsu[83]  in  214.810 173.484 M4
91    bundle_lsu[84]  in  214.810 173.916 M4
92    bundle_lsu[85]  in  214.810 174.348 M4
93    bundle_lsu[86]  in  214.810 174.828 M4
94    bundle_lsu[87]  in  214.810 175.260 M4
95    bundle_lsu[88]  in  214.810 175.692 M4
96    bundle_lsu[89]  in  214.810 176.124 M4
97    bundle_alu[120] in  214.810 176.556 M4
98    bundle_alu[121] in  214.810 176.988 M4
99    bundle_alu[122] in  214.810 177.420 M4
100   bundle_alu[123] in  214.810 177.852 M4
101   bundle_alu[124] in  214.810 178.284 M4
102   bundle_alu[125] in  214.810 178.716 M4
103   bundle_alu[126] in  214.810 179.148 M4
104   bundle_alu[127] in  214.810 179.580 M4
105   bundle_alu[128] in  214.810 180.060 M4
106   bundle_alu[129] in  214.810 180.492 M4
107   bundle_alu[130] in  214.810 180.924 M4
108   bundle_alu[131] in  214.810 181.356 M4
109   bundle_alu[132] in  214.810 181.788 M4
110   bundle_alu[133] in  214.810 182.220 M4
111   bundle_alu[134] in  214.810 182.652 M4
112   bundle_alu[135] in  214.810 183.084 M4
113   bundle_alu[136] in  214.810 183.516 M4
114   bundle_alu[137] in  214.810 183.948 M4
115   bundle_alu[138] in  214.810 184.380 M4
116   bundle_alu[139] in  214.810 184.860 M4
117   bundle_alu[140] in  214.810 185.292 M4
118   bundle_alu[141] in  214.810 185.724 M4
119   bundle_alu[142] in  214.810 186.156 M4
120   bundle_alu[143] in  214.810 186.588 M4
121   bundle_alu[144] in  214.810 187.020 M4
122   bundle_alu[145] in  214.810 187.452 M4
123   bundle_alu[146] in  214.810 187.884 M4
124   bundle_alu[147] in  214.810 188.316 M4
125   bundle_alu[148] in  214.810 188.748 M4
126   bundle_alu[149] in  214.810 189.180 M4
127   bundle_alu[150] in  214.810 189.612 M4
128   bundle_alu[151] in  214.810 190.092 M4
129   bundle_alu[152] in  214.810 190.524 M4
130   bundle_alu[153] in  214.810 190.956 M4
131   bundle_alu[154] in  214.810 191.388 M4
132   bundle_alu[155] in  214.810 191.820 M4
133   bundle_alu[156] in  214.810 192.252 M4
134   bundle_alu[157] in  214.810 192.684 M4
135   bundle_alu[158] in  214.810 193.116 M4
136   bundle_alu[159] in  214.810 193.548 M4
137   bundle_mac[81]  in  214.810 193.980 M4
138   bundle_mac[82]  in  214.810 194.412 M4
139   bundle_mac[83]  in  214.810 194.844 M4
140   bundle_mac[84]  in  214.810 195.324 M4
141   bundle_mac[85]  in  214.810 195.756 M4
142   bundle_mac[86]  in  214.810 196.188 M4
143   bundle_mac[87]  in  214.810 196.620 M4
144   bundle_mac[88]  in  214.810 197.052 M4
145   bundle_mac[89]  in  214.810 197.484 M4
146   bundle_mac[90]  in  214.810 197.916 M4
147   bundle_mac[91]  in  214.810 198.348 M4
148   bundle_mac[92]  in  214.810 198.780 M4
149   bundle_mac[93]  in  214.810 199.212 M4
150   bundle_mac[94]  in  214.810 199.644 M4
151   bundle_mac[95]  in  214.810 200.076 M4
152   bundle_mac[96]  in  214.810 200.556 M4
153   bundle_mac[97]  in  214.810 200.988 M4
154   bundle_mac[98]  in  214.810 201.420 M4
155   bundle_mac[99]  in  214.810 201.852 M4
156   bundle_mac[100] in  214.810 202.284 M4
157   bundle_mac[101] in  214.810 202.716 M4
158   bundle_mac[102] in  214.810 203.148 M4
159   bundle_mac[103] in  214.810 203.580 M4
160   bundle_mac[104] in  214.810 204.012 M4
161   bundle_mac[105] in  214.810 204.444 M4
162   bundle_mac[106] in  214.810 204.876 M4
163   bundle_mac[107] in  214.810 205.356 M4
164   bundle_lsu[90]  in  214.810 205.788 M4
165   bundle_lsu[91]  in  214.810 206.220 M4
166   bundle_lsu[92]  in  214.810 206.652 M4
167   bundle_lsu[93]  in  214.810 207.084 M4
168   bundle_lsu[94]  in  214.810 207.516 M4
169   bundle_lsu[95]  in  214.810 207.948 M4
170   bundle_lsu[96]  in  214.810 208.380 M4
171   bundle_lsu[97]  in  214.810 208.812 M4
172   bundle_lsu[98]  in  214.810 209.244 M4
173   bundle_lsu[99]  in  214.810 209.676 M4
174   bundle_lsu[100] in  214.810 210.108 M4
175   bundle_lsu[101] in  214.810 210.588 M4
176   bundle_lsu[102] in  214.810 211.020 M4
177   bundle_lsu[103] in  214.810 211.452 M4
178   bundle_lsu[104] in  214.810 211.884 M4
179   bundle_lsu[105] in  214.810 212.316 M4
180   bundle_lsu[106] in  214.810 212.748 M4
181   bundle_lsu[107] in  214.810 213.180 M4
182   bundle_lsu[108] in  214.810 213.612 M4
183   bundle_lsu[109] in  214.810 214.044 M4
184   bundle_lsu[110] in  214.810 214.476 M4
185   bundle_lsu[111] in  214.810 214.908 M4
186   bundle_lsu[112] in  214.810 215.340 M4
187   bundle_lsu[113] in  214.810 215.820 M4
188   bundle_lsu[114] in  214.810 216.252 M4
189   bundle_lsu[115] in  214.810 216.684 M4
190   bundle_lsu[116] in  214.810 217.116 M4
191   bundle_lsu[117] in  214.810 217.548 M4
192   bundle_lsu[118] in  214.810 217.980 M4
193   bundle_lsu[119] in  214.810 218.412 M4
===== =============== === ======= ======= =====

South edge of the notch
~~~~~~~~~~~~~~~~~~~~~~~

211 pins on M5, x from 216.768 to 328.320 um, at least 0.192 um apart: seq_stall, seq_flag_valid,
seq_flag, bundle_valid, bundle_coef, bundle_alu, bundle_mac, bundle_lsu.

===== ============== === ======= ======= =====
Order Pin            Dir x (um)  y (um)  Layer
===== ============== === ======= ======= =====
0     seq_stall      out 216.768 132.154 M5
1     seq_flag_valid out 217.344 132.154 M5
2     seq_flag[0]    out 217.728 132.154 M5
3     seq_flag[1]    out 218.496 132.154 M5
4     seq_flag[2]    out 218.880 132.154 M5
5     seq_flag[3]    out 219.264 132.154 M5
6     bundle_valid   in  220.032 132.154 M5
7     bundle_coef[0] in  220.608 132.154 M5
8     bundle_coef[1] in  221.184 132.154 M5
9     bundle_coef[2] in  221.568 132.154 M5
10    bundle_coef[3] in  222.144 132.154 M5
11    bundle_coef[4] in  222.720 132.154 M5
12    bundle_coef[5] in  223.104 132.154 M5
13    bundle_coef[6] in  223.680 132.154 M5
14    bundle_coef[7] in  224.256 132.154 M5
15    bundle_coef[8] in  224.640 132.154 M5
16    bundle_coef[9] in  225.408 132.154 M5
17    bundle_alu[0]  in  225.792 132.154 M5
18    bundle_alu[1]  in  226.176 132.154 M5
19    bundle_alu[2]  in  226.944 132.154 M5
20    bundle_alu[3]  in  227.520 132.154 M5
21    bundle_alu[4]  in  228.096 132.154 M5
22    bundle_alu[5]  in  228.480 132.154 M5
23    bundle_alu[6]  in  229.056 132.154 M5
24    bundle_alu[7]  in  229.632 132.154 M5
25    bundle_alu[8]  in  230.016 132.154 M5
26    bundle_alu[9]  in  230.592 132.154 M5
27    bundle_alu[10] in  231.168 132.154 M5
28    bundle_alu[11] in  231.552 132.154 M5
29    bundle_alu[12] in  232.320 132.154 M5
30    bundle_alu[13] in  232.704 132.154 M5
31    bundle_alu[14] in  233.088 132.154 M5
32    bundle_alu[15] in  233.856 132.154 M5
33    bundle_alu[16] in  234.432 132.154 M5
34    bundle_alu[17] in  235.008 132.154 M5
35    bundle_alu[18] in  235.392 132.154 M5
36    bundle_alu[19] in  235.968 132.154 M5
37    bundle_alu[20] in  236.544 132.154 M5
38    bundle_alu[21] in  236.928 132.154 M5
39    bundle_alu[22] in  237.504 132.154 M5
40    bundle_alu[23] in  238.080 132.154 M5
41    bundle_alu[24] in  238.464 132.154 M5
42    bundle_alu[25] in  239.232 132.154 M5
43    bundle_alu[26] in  239.616 132.154 M5
44    bundle_alu[27] in  240.000 132.154 M5
45    bundle_alu[28] in  240.768 132.154 M5
46    bundle_alu[29] in  241.344 132.154 M5
47    bundle_alu[30] in  241.920 132.154 M5
48    bundle_alu[31] in  242.304 132.154 M5
49    bundle_alu[32] in  242.880 132.154 M5
50    bundle_alu[33] in  243.456 132.154 M5
51    bundle_alu[34] in  243.840 132.154 M5
52    bundle_alu[35] in  244.416 132.154 M5
53    bundle_alu[36] in  244.992 132.154 M5
54    bundle_alu[37] in  245.376 132.154 M5
55    bundle_alu[38] in  246.144 132.154 M5
56    bundle_alu[39] in  246.720 132.154 M5
57    bundle_mac[0]  in  246.912 132.154 M5
58    bundle_mac[1]  in  247.680 132.154 M5
59    bundle_mac[2]  in  248.256 132.154 M5
60    bundle_mac[3]  in  248.832 132.154 M5
61    bundle_mac[4]  in  249.216 132.154 M5
62    bundle_mac[5]  in  249.792 132.154 M5
63    bundle_mac[6]  in  250.368 132.154 M5
64    bundle_mac[7]  in  250.752 132.154 M5
65    bundle_mac[8]  in  251.328 132.154 M5
66    bundle_mac[9]  in  251.904 132.154 M5
67    bundle_mac[10] in  252.288 132.154 M5
68    bundle_mac[11] in  253.056 132.154 M5
69    bundle_mac[12] in  253.632 132.154 M5
70    bundle_mac[13] in  253.824 132.154 M5
71    bundle_mac[14] in  254.592 132.154 M5
72    bundle_mac[15] in  255.168 132.154 M5
73    bundle_mac[16] in  255.744 132.154 M5
74    bundle_mac[17] in  256.128 132.154 M5
75    bundle_mac[18] in  256.704 132.154 M5
76    bundle_mac[19] in  257.280 132.154 M5
77    bundle_mac[20] in  257.664 132.154 M5
78    bundle_mac[21] in  258.240 132.154 M5
79    bundle_mac[22] in  258.816 132.154 M5
80    bundle_mac[23] in  259.200 132.154 M5
81    bundle_mac[24] in  259.968 132.154 M5
82    bundle_mac[25] in  260.544 132.154 M5
83    bundle_mac[26] in  260.736 132.154 M5
84    bundle_lsu[0]  in  261.504 132.154 M5
85    bundle_lsu[1]  in  262.080 132.154 M5
86    bundle_lsu[2]  in  262.656 132.154 M5
87    bundle_lsu[3]  in  263.040 132.154 M5
88    bundle_lsu[4]  in  263.616 132.154 M5
89    bundle_lsu[5]  in  264.192 132.154 M5
90    bundle_lsu[6]  in  264.576 132.154 M5
91    bundle_lsu[7]  in  265.152 132.154 M5
92    bundle_lsu[8]  in  265.728 132.154 M5
93    bundle_lsu[9]  in  266.112 132.154 M5
94    bundle_lsu[10] in  266.880 132.154 M5
95    bundle_lsu[11] in  267.456 132.154 M5
96    bundle_lsu[12] in  267.648 132.154 M5
97    bundle_lsu[13] in  268.416 132.154 M5
98    bundle_lsu[14] in  268.992 132.154 M5
99    bundle_lsu[15] in  269.568 132.154 M5
100   bundle_lsu[16] in  269.952 132.154 M5
101   bundle_lsu[17] in  270.528 132.154 M5
102   bundle_lsu[18] in  271.104 132.154 M5
103   bundle_lsu[19] in  271.488 132.154 M5
104   bundle_lsu[20] in  272.256 132.154 M5
105   bundle_lsu[21] in  272.640 132.154 M5
106   bundle_lsu[22] in  273.024 132.154 M5
107   bundle_lsu[23] in  273.792 132.154 M5
108   bundle_lsu[24] in  274.368 132.154 M5
109   bundle_lsu[25] in  274.560 132.154 M5
110   bundle_lsu[26] in  275.328 132.154 M5
111   bundle_lsu[27] in  275.904 132.154 M5
112   bundle_lsu[28] in  276.480 132.154 M5
113   bundle_lsu[29] in  276.864 132.154 M5
114   bundle_alu[40] in  277.440 132.154 M5
115   bundle_alu[41] in  278.016 132.154 M5
116   bundle_alu[42] in  278.400 132.154 M5
117   bundle_alu[43] in  279.168 132.154 M5
118   bundle_alu[44] in  279.552 132.154 M5
119   bundle_alu[45] in  279.936 132.154 M5
120   bundle_alu[46] in  280.704 132.154 M5
121   bundle_alu[47] in  281.280 132.154 M5
122   bundle_alu[48] in  281.472 132.154 M5
123   bundle_alu[49] in  282.240 132.154 M5
124   bundle_alu[50] in  282.816 132.154 M5
125   bundle_alu[51] in  283.392 132.154 M5
126   bundle_alu[52] in  283.776 132.154 M5
127   bundle_alu[53] in  284.352 132.154 M5
128   bundle_alu[54] in  284.928 132.154 M5
129   bundle_alu[55] in  285.312 132.154 M5
130   bundle_alu[56] in  286.080 132.154 M5
131   bundle_alu[57] in  286.464 132.154 M5
132   bundle_alu[58] in  286.848 132.154 M5
133   bundle_alu[59] in  287.616 132.154 M5
134   bundle_alu[60] in  288.192 132.154 M5
135   bundle_alu[61] in  288.384 132.154 M5
136   bundle_alu[62] in  289.152 132.154 M5
137   bundle_alu[63] in  289.728 132.154 M5
138   bundle_alu[64] in  290.304 132.154 M5
139   bundle_alu[65] in  290.688 132.154 M5
140   bundle_alu[66] in  291.264 132.154 M5
141   bundle_alu[67] in  291.840 132.154 M5
142   bundle_alu[68] in  292.224 132.154 M5
143   bundle_alu[69] in  292.992 132.154 M5
144   bundle_alu[70] in  293.376 132.154 M5
145   bundle_alu[71] in  293.760 132.154 M5
146   bundle_alu[72] in  294.528 132.154 M5
147   bundle_alu[73] in  295.104 132.154 M5
148   bundle_alu[74] in  295.296 132.154 M5
149   bundle_alu[75] in  296.064 132.154 M5
150   bundle_alu[76] in  296.640 132.154 M5
151   bundle_alu[77] in  297.216 132.154 M5
152   bundle_alu[78] in  297.600 132.154 M5
153   bundle_alu[79] in  298.176 132.154 M5
154   bundle_mac[27] in  298.752 132.154 M5
155   bundle_mac[28] in  299.136 132.154 M5
156   bundle_mac[29] in  299.904 132.154 M5
157   bundle_mac[30] in  300.288 132.154 M5
158   bundle_mac[31] in  300.672 132.154 M5
159   bundle_mac[32] in  301.440 132.154 M5
160   bundle_mac[33] in  302.016 132.154 M5
161   bundle_mac[34] in  302.208 132.154 M5
162   bundle_mac[35] in  302.976 132.154 M5
163   bundle_mac[36] in  303.552 132.154 M5
164   bundle_mac[37] in  304.128 132.154 M5
165   bundle_mac[38] in  304.512 132.154 M5
166   bundle_mac[39] in  305.088 132.154 M5
167   bundle_mac[40] in  305.664 132.154 M5
168   bundle_mac[41] in  306.048 132.154 M5
169   bundle_mac[42] in  306.816 132.154 M5
170   bundle_mac[43] in  307.200 132.154 M5
171   bundle_mac[44] in  307.584 132.154 M5
172   bundle_mac[45] in  308.352 132.154 M5
173   bundle_mac[46] in  308.928 132.154 M5
174   bundle_mac[47] in  309.120 132.154 M5
175   bundle_mac[48] in  309.888 132.154 M5
176   bundle_mac[49] in  310.464 132.154 M5
177   bundle_mac[50] in  311.040 132.154 M5
178   bundle_mac[51] in  311.424 132.154 M5
179   bundle_mac[52] in  312.000 132.154 M5
180   bundle_mac[53] in  312.576 132.154 M5
181   bundle_lsu[30] in  312.960 132.154 M5
182   bundle_lsu[31] in  313.728 132.154 M5
183   bundle_lsu[32] in  314.112 132.154 M5
184   bundle_lsu[33] in  314.496 132.154 M5
185   bundle_lsu[34] in  315.264 132.154 M5
186   bundle_lsu[35] in  315.840 132.154 M5
187   bundle_lsu[36] in  316.032 132.154 M5
188   bundle_lsu[37] in  316.800 132.154 M5
189   bundle_lsu[38] in  317.376 132.154 M5
190   bundle_lsu[39] in  317.952 132.154 M5
191   bundle_lsu[40] in  318.336 132.154 M5
192   bundle_lsu[41] in  318.912 132.154 M5
193   bundle_lsu[42] in  319.488 132.154 M5
194   bundle_lsu[43] in  319.872 132.154 M5
195   bundle_lsu[44] in  320.640 132.154 M5
196   bundle_lsu[45] in  321.024 132.154 M5
197   bundle_lsu[46] in  321.408 132.154 M5
198   bundle_lsu[47] in  322.176 132.154 M5
199   bundle_lsu[48] in  322.752 132.154 M5
200   bundle_lsu[49] in  323.328 132.154 M5
201   bundle_lsu[50] in  323.712 132.154 M5
202   bundle_lsu[51] in  324.288 132.154 M5
203   bundle_lsu[52] in  324.864 132.154 M5
204   bundle_lsu[53] in  325.248 132.154 M5
205   bundle_lsu[54] in  325.824 132.154 M5
206   bundle_lsu[55] in  326.400 132.154 M5
207   bundle_lsu[56] in  326.784 132.154 M5
208   bundle_lsu[57] in  327.552 132.154 M5
209   bundle_lsu[58] in  327.936 132.154 M5
210   bundle_lsu[59] in  328.320 132.154 M5
===== ============== === ======= ======= =====

.. end generated pin tables
