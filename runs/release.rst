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
no slew, while its hold time does not change. The release run keeps the
model as it was; a model with setup times taken at a slew limit that it also
sets on every data input is being tried on the top (below).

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
