Runs
====

Each row is one run of the flow that decided something. Slack is at SS with
5% OCV and 35 ps setup uncertainty, hold at FF with 10 ps, both from the
committed SDC. Placement figures use estimated parasitics and ideal clocks.
The record of each run is the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells / area
   * - ``synth-sizing`` (``sizing.rst``)
     - 29da5a2
     - picrite_cluster
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 29,794 (32 regs), 28,428 (28), 26,425 (24)
   * - ``place-cluster-1`` (``place.rst``)
     - 29da5a2
     - picrite_cluster
     - placement
     - +61.2
     - 0
     - -11.9 (no hold repair)
     - 0 (placer estimate)
     - not routed
     - 26,425 synthesized; 3,749 um2 at 48.0%
   * - ``place-top-1`` (``place.rst``)
     - 29da5a2
     - picrite
     - placement
     - +238.5
     - 0
     - -17.4 (no tree, no hold repair)
     - not routed
     - not routed
     - 9,705 synthesized; die 345.6 x 230.4 um
   * - ``route-cluster-1`` (``route.rst``)
     - dc940a1
     - picrite_cluster
     - detailed route, 0 violations; stopped in fill (DPL-0050)
     - -19.6 (global route)
     - -55.8
     - +2.6
     - 0
     - 0
     - 3,952 um2 at 51%
   * - ``route-cluster-2`` (``closure.rst``)
     - b9f32e7
     - picrite_cluster
     - GDS; full sign-off run
     - +14.9
     - 0
     - +2.7 (FF), +25.9 (SS)
     - 0
     - 0 router violations; 1 VDD to VSS short (unflipped hold buffer)
     - 26,987 placed cells; 50.6% of the core
   * - ``route-top-1`` (``closure.rst``)
     - b9f32e7 with the reset RTL of 4d9447a
     - picrite
     - detailed route stopped after 39 passes
     - +23.1 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - 12, all at C3's south-east corner
     - 14,957 placed cells
   * - ``route-cluster-3`` (``closure.rst``)
     - 9cb737f
     - picrite_cluster
     - GDS, views; full sign-off run
     - all setup checks pass in sign-off; -7.4 in the flow's report
     - -48.1 (flow's report)
     - -8.6 (FF, sign-off)
     - 0
     - 0
     - 26,928 cells; 50.3% of the core
   * - ``eco-cluster-1`` (``handoff.rst``)
     - 0eba1c1
     - picrite_cluster
     - ECO from sign-off's extraction; GDS, views; full sign-off run, SIGNOFF PASS
     - +6.2 (sign-off)
     - 0
     - +1.9 (sign-off)
     - 0
     - 0
     - 26,932 cells; 4 added by the ECO
   * - ``route-top-3`` (``handoff.rst``)
     - c3c9ca0 with the hold margin of 2cd4e64
     - picrite
     - GDS; final report with the flow's extraction
     - +9.7
     - 0
     - -5.3 (FF)
     - 0
     - 0 after eight passes
     - 38,142 um2 of the die at 49%
   * - ``eco-top-1`` (``handoff.rst``)
     - 982e4e5
     - picrite
     - ECO from sign-off's extraction; GDS; full sign-off run
     - +9.8 (flow); all slack items pass in sign-off
     - 0
     - +3.8 (FF, flow)
     - 0
     - 0 after the ECO's reroute
     - 12 cells added by the ECO
   * - ``signoff-release-1`` (``handoff.rst``)
     - feee351
     - both
     - make signoff on the cached build: partition SIGNOFF PASS, top SIGNOFF OPEN (ir, clocks, electrical, constrained)
     - top: all slack items pass
     - 0
     - flat +1.1 (FF)
     - 0
     - 0; DRC passes at both levels
     - 123,390 cells in the block
   * - ``route-cluster-4`` (``outline.rst``)
     - fdfb006
     - picrite_cluster
     - detailed route on the frozen outline, straps half a pitch apart; stopped after the ECO stalled on 3 to 7 violations
     - +8.6 (sign-off extraction)
     - 0
     - -4.4 (FF, sign-off extraction)
     - 0
     - 0; 95 clock segments below M5
     - die 92.544 x 92.880 um, 0 of 471 input registers over 10 um
   * - ``route-cluster-5`` (``outline.rst``)
     - 18309d3
     - picrite_cluster
     - trunk stage and detailed route, hold mended at global route
     - -0.8 (global route)
     - 0
     - +1.6 (global route)
     - 0
     - 0; 43 clock segments below M5
     - 134 delay cells at global route
   * - ``eco-cluster-2`` (``outline.rst``)
     - 18309d3
     - picrite_cluster
     - ECO from sign-off's extraction; GDS, views; full sign-off, SIGNOFF PASS (28 groups)
     - +11.1 (sign-off)
     - 0
     - +5.6 (sign-off)
     - 0
     - 0
     - 27,097 cells, 48.11% utilization, 8,595 um2
   * - ``route-top-4`` (``outline.rst``)
     - 70c8e90
     - picrite
     - derived outline and new grid; trunk stage and detailed route to 0 violations
     - +29.3 (global route)
     - 0
     - +10.1 (global route)
     - 0 (global route took 17 minutes)
     - 0; 30 clock segments below M6
     - die 330.624 x 220.416 um
   * - ``eco-top-2`` (``outline.rst``)
     - 34a6ff5
     - picrite
     - ECO from sign-off's extraction (ports buffered, one clock leaf sized up); GDS; full sign-off, SIGNOFF FAIL on clocks, IR open
     - +38.1 (sign-off); flat -0.1
     - 0
     - +0.75 (FF, sign-off); flat +2.4
     - 0
     - 0; 50 clock segments below M6
     - 124,392 cells in the block
   * - ``eco-top-3`` (``release.rst``)
     - 81db23a
     - picrite
     - own clock buffer for each coefficient SRAM, M8 carried to the notch; ECO with one access-point retry in the same session; full sign-off, SIGNOFF FAIL on routing, DRC and LVS (89 router violations)
     - +29.9 (sign-off); flat -17.3
     - -29.4 (flat)
     - +3.6 (FF, sign-off); flat +3.6
     - 0
     - 89 after the ECO (1 after the detailed route)
     - clock slew 34.8 ps at TT, VDD drop 2.02%
   * - ``model-slew-1`` (``release.rst``)
     - 541e7a1 with the model trial
     - picrite
     - partition model with a 150 ps input slew limit; ECO with one retry in the same session; sign-off stopped before DRC
     - pass (sign-off); flat +13.6
     - 0
     - flat +5.6
     - 0
     - 72 after the ECO
     - electrical fails on 4 inputs (174.4 ps), clocks on 1 pin (64.7 ps)
   * - ``clean-4`` (``release.rst``)
     - ab99489
     - both
     - ``make signoff`` from a clean clone and an empty build folder: the partition built, SIGNOFF PASS (27 groups, lock not applicable outside the project's folder), rules check failed (43), scan shift passed; the top stopped in its detailed route
     - +11.1 (partition sign-off); top -3.9 (global route)
     - 0
     - +5.6 (partition sign-off)
     - 0
     - partition 0; 43 clock segments below M5
     - the partition equal to ``eco-cluster-2``
   * - ``eco-top-4`` (``release.rst``)
     - 5d34cee
     - picrite
     - the partition abstract's M5 and M6 blockages drawn back from its edges; top rebuilt on the cached partition, ECO, full sign-off: SIGNOFF FAIL on electrical (3 scan outputs unbuffered) and on the stale routing, DRC and LVS pending rows
     - +31.9 (sign-off)
     - 0
     - +2.7 (FF, sign-off)
     - 0
     - 0 after the detailed route and after the ECO
     - clock slew 34.7 ps at TT, VDD drop 2.02%
   * - ``eco-top-5`` (``release.rst``)
     - b7a8630
     - picrite
     - the ECO of ``eco-top-4`` again, with outputs driven by a partition pin buffered; full sign-off SIGNOFF PASS (29 checks); flat timing, rules check, scan shift and targets on the same build
     - +31.8 (sign-off); flat -25.0
     - -40.6 (flat)
     - +3.1 (FF, sign-off); flat +4.6
     - 0
     - 0; rules check 52 clock segments below M6
     - clock slew 34.7 ps at TT, VDD drop 2.02%, VSS 2.46%
   * - ``clean-5``, ``clean-6`` (``release.rst``)
     - 5d34cee, f98506e
     - both
     - clean runs: ``clean-5`` failed at the partition's views (the views' LEF check against the changed abstract), ``clean-6`` was stopped in the partition's route for the ECO's output-port fix
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``clean-7`` (``release.rst``)
     - b7a8630
     - both
     - clean run lost with its machine during the top's clock stage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``clean-8`` (``release.rst``), release 1.0
     - dc73335
     - both
     - ``make signoff`` from a clean clone and an empty build folder: SIGNOFF PASS at both levels (27 and 28 checks, lock not applicable outside the project's folder); 15 of the project's 18 steps pass, the rules check at both levels and flat timing fail
     - partition +11.1, top +31.8 (sign-off); flat -25.0
     - -40.6 (flat)
     - partition +5.6, top +3.1 (FF, sign-off); flat +4.6
     - 0
     - 0 at both levels; rules check 43 (partition) and 52 (top) clock segments below the trunk layers
     - every figure equal to ``clean-4``'s partition and ``eco-top-5``'s top
   * - ``clean-9`` (``release.rst``)
     - 47c2288
     - both
     - trial ``model-slew-2``: partition model with setup times at 150 ps of input slew and that limit on every data input, the top's stages held to 100 ps; clean run: partition SIGNOFF PASS, top SIGNOFF FAIL on slack (hold at FF), electrical and clocks pass
     - top +0.9 (sign-off); flat +13.6
     - 0
     - top -3.1 (FF, sign-off, ``bundle_lsu[47]`` into ``u_input_buffer.entry1[315]``); flat -7.3
     - 0
     - 0 at both levels
     - flat hold -7.3 at FF on 3 top input registers; rules check 95 clock segments below M6 at the top; reverted on ``main`` (8ed3e60)
   * - ``eco-pass2`` (``release.rst``)
     - dcaa52c
     - picrite
     - trial: the second ECO pass alone on a copy of ``clean-9``'s build, from sign-off's extraction of its final database, with the 10 ps port hold margin; the first try (0efb709) left 9 nets open, the second (dcaa52c) routed every net; sign-off passed every check but ``record`` (no figures recorded), flat timing passed
     - top +1.6 (sign-off); flat +13.6
     - 0
     - top +5.4 (FF, sign-off); flat +4.5
     - 0
     - 0 after the pass
     - 42 cells added in the pass
   * - ``clean-10`` (``release.rst``), release 1.1
     - dcaa52c
     - both
     - ``make signoff`` from a clean clone and an empty build folder: SIGNOFF PASS at both levels (27 and 28 checks, lock not applicable outside the project's folder); 18 of the project's 20 steps pass, flat timing among them; the rules check fails at both levels
     - partition +11.1, top +1.6 (sign-off); flat +13.6
     - 0
     - partition +5.6, top +5.4 (FF, sign-off); flat +4.5
     - 0
     - 0 at both levels; rules check 43 (partition) and 78 (top) clock segments below the trunk layers
     - partition equal to ``clean-8``'s byte for byte; top 2,284.3 um2 of cells, 328,004 um of wire
   * - ``clean-11`` (``release.rst``, ``clock_layers.rst``)
     - b1e25a8
     - both
     - ``make signoff`` from a clean clone, trunk cells spread and windows parted: partition SIGNOFF PASS (28 checks); the top's second ECO pass stopped on RSZ-0074
     - partition +8.2; top -87.0 after detailed route, -31.4 before ECO pass 2
     - n/a
     - partition +4.8
     - 0
     - rules check 19 (partition), 37 (top, route and first ECO)
     - partition 3,220.5 um2 of cells
   * - ``trial-12`` (``clock_layers.rst``)
     - 9e854fa
     - both
     - ``make signoff`` at 6 threads, the same features: as ``clean-11``
     - partition +8.2; top -87.0 after detailed route, -35.3 before ECO pass 2
     - n/a
     - partition +4.8
     - 0
     - rules check 19 (partition)
     - partition 3,220.5 um2 of cells
   * - ``clean-12`` (``release.rst``)
     - 018d8eb
     - both
     - ``make signoff`` from a clean clone and an empty build folder, features off: SIGNOFF PASS at both levels (28 and 29 checks, lock passed); the top's rules check, flat timing and scan shift failed on a rebuild that make started, and were run again after 3c24012 (rules 78, flat and scan shift pass)
     - partition +11.1, top +1.6 (sign-off); flat +13.6
     - 0
     - partition +5.6, top +5.4 (FF, sign-off); flat +4.5
     - 0
     - 0 at both levels; rules check 43 and 78
     - every figure equal to ``clean-10``'s
   * - ``clean-13`` (``release.rst``), release 1.2
     - c341d8d
     - both
     - ``make signoff`` from a clean clone and an empty build folder: SIGNOFF PASS at both levels (28 and 29 checks, lock passed); 18 of the project's 20 steps pass, the rules checks failing; release bars applied
     - partition +11.1, top +1.6 (sign-off); flat +13.6
     - 0
     - partition +5.6, top +5.4 (FF, sign-off); flat +4.5
     - 0
     - 0 at both levels; rules check 43 and 78
     - every figure equal to ``clean-12``'s
   * - ``clean-14`` (``clock_layers.rst``)
     - 69b1a4e
     - both
     - ``make signoff`` at 6 threads, the top's trunk cells spread and windows parted: SIGNOFF PASS at both levels; flat timing failed on skew (149.2 ps at SS)
     - partition +11.1, top +2.8 (sign-off); flat +13.5
     - 0
     - partition +5.6, top +3.1 (FF, sign-off); flat +3.1
     - 0
     - 0 at both levels; rules check 43 and 69
     - top 2,270.7 um2 of cells, 325,688 um of wire
   * - ``trial-13`` (``clock_layers.rst``)
     - 17cf925's hold repair on c341d8d's flow, features off
     - picrite
     - clock stage and global route at 3 threads on a copy of ``clean-13``'s top: no hold buffer left on ``bundle_valid``'s path into the partitions
     - +15.4 (global route; ``clean-13`` +8.8)
     - 0
     - +6.8
     - n/a
     - not routed
     - 2,890 hold cells at global route (3,637)
   * - ``trial-14`` (``clock_layers.rst``)
     - d0d7627's flow, top features on (clock stage with 17cf925's first hold repair, at 3 threads)
     - picrite
     - clock stage, global route (two sessions, 4 threads) and trunk stage on a copy of ``clean-14``'s top: hub net direct, three trunk nets routed again alone in the trunk stage
     - +20.0 (global route); ``u_cluster2/adv`` +39.4
     - 0
     - +10.0
     - n/a
     - trunk: 0; rules check 34 below M6 at the trunk stage
     - registers clocked 403.3 to 478.5 ps at SS at global route
   * - ``clean-15`` (``clock_layers.rst``)
     - 930202c, updated to d0d7627 during the partition's route
     - both
     - ``make signoff`` at 11 threads from a clean clone; partition SIGNOFF PASS (28), scan 4 chains; the top recorded to its trunk stage, the run still going
     - partition +8.2 (sign-off); top +26.9 (global route)
     - 0
     - partition +4.8 (FF, sign-off); top +10.0 (global route)
     - 0
     - partition 0; rules check 19 (partition, final) and 23 (top, trunk stage)
     - partition 3,220.5 um2 of cells, skew 48.8 ps at SS; hub net detoured at the top's global route
   * - ``trial-15`` (``clock_layers.rst``)
     - 6f4c97f's global route on a copy of ``clean-15``'s top clock-stage database
     - picrite
     - global route at 11 threads, then the trunk stage at 4: the hub net's detour routed again before the repairs (348.8 to 196.7 um)
     - +20.6 (global route)
     - 0
     - +10.0
     - 0
     - trunk: 0; rules check 25 below M6 at the trunk stage (4 threads)
     - 318 hold cells at global route; registers clocked 216.1 to 468.0 ps at SS
   * - ``clean-16`` (``release.rst``)
     - partition from a fresh clone of 6deefc0, then ``make signoff`` of 6f4c97f in the same build folder
     - both
     - ``make signoff`` at 11 threads: SIGNOFF PASS at both levels; flat timing pass (skew 67.7 ps at SS); targets failed on 4 of 471 partition input registers over 10 um
     - partition +8.2, top +2.1 (sign-off); flat +23.9
     - 0
     - partition +4.8, top +5.1 (FF, sign-off); flat +5.1
     - 0
     - 0 at both levels; rules check 19 and 25
     - top 2,241.1 um2 of cells, 323,981 um of wire; not a release
   * - ``trial-16`` (``clock_layers.rst``)
     - 6f4c97f with the trunk stage's M4 windows cut to 0.3 um (not committed)
     - picrite_cluster
     - trunk stage at 3 threads on a copy of ``clean-16``'s global route; 0.15 um stopped at 96 violations
     - n/a
     - n/a
     - n/a
     - n/a
     - trunk: 0 after 7 passes; rules check 11 below M5 (19 in ``clean-16``)
     - trunk stage only
   * - ``partition-adv`` (``clock_layers.rst``)
     - c341d8d with both features on in the partition
     - partition
     - synthesis to global route on a copy of ``clean-13``'s partition build, stopped there: ``adv``'s path through the partition's hold cells 126.2 ps at SS against 107.9
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - placement equal to ``clean-13``'s byte for byte
   * - ``clean-17`` (``release.rst``)
     - both levels from a fresh clone of a922d94, then ``make signoff`` of 582111b in the same build folder
     - both
     - ``make signoff`` at 10 threads: SIGNOFF PASS at both levels; flat timing pass (skew 69.3 ps at SS); targets pass (0 of 471 input registers over 10 um); release 1.3
     - partition +14.6, top +12.3 (sign-off); flat +33.3
     - 0
     - partition +2.8, top +8.7 (FF, sign-off); flat +5.7
     - 0
     - 0 at both levels; rules check 30 and 33
     - partition 26,436 cells synthesized, 47.83%; top 2,239.1 um2 of cells, 327,183 um of wire
   * - ``clean-18`` (``release.rst``)
     - ``make signoff`` of 5628b29 on a copy of ``clean-17``'s partition build
     - both (top rebuilt)
     - ``make signoff`` at 10 threads: SIGNOFF PASS at both levels; flat timing pass (skew 67.0 ps at SS); targets pass; release 1.4
     - partition +14.6, top +7.9 (sign-off); flat +33.3
     - 0
     - partition +2.8, top +3.3 (FF, sign-off); flat +3.3
     - 0
     - 0 at both levels; rules check 30 and 15
     - top 9,693 cells synthesized, 2,259.1 um2 of cells, 324,890 um of wire
