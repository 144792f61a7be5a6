# Picrite-RF

Picrite-RF is the execution datapath and distributed register file of a
base-station DSP core. It executes one decoded VLIW bundle per cycle on four
identical clusters, each with an ALU, a dual 16x16 MAC with 40-bit
accumulators, a load/store unit, a write-specialized register file and two
256x32 SRAMs of data memory. The top level holds the pipelined 4x4 crossbar
between the clusters, two 256x128 coefficient SRAMs broadcast to every
cluster, a 64-bit DMA port into all ten SRAMs and an APB register block. It is
built in ASAP7 at 860.16 MHz; the cluster partition `picrite_cluster` is
hardened once and placed four times in the top level `picrite`.

![Routed top level: four partitions, the hub with its two coefficient SRAMs, and the top cells in the channels and the strip under the notch](doc/images/picrite_routed.png)

The design is **not signed off**. The RTL is frozen (see below). The
partition `picrite_cluster` is routed to GDS with its hand-off views, and its
full sign-off run ends `SIGNOFF PASS` (run `eco-cluster-1`). The top level
`picrite` is routed to GDS on that partition (run `eco-top-1`): its setup,
hold, DRC, LVS, crossings, scan shift and flat insertion and skew pass, and
its full sign-off run ends `SIGNOFF OPEN picrite: 25 passed; open: ir,
clocks, electrical, constrained`, each open item listed in `signoff/pending`
and under Status. `make signoff` ran end to end on the cached build at
commit feee351 (`signoff-release-1`); a run from an empty build folder was
not made.

## RTL freeze

The RTL is frozen at the commit that carries this section. Neither the
partition's runs nor the second review of the plan called for a change to
the partition's RTL; the top's reset synchronizers gained two retiming
stages. The partition's core is 88.236 x 88.560 um (7,814 um2) at 48%
utilization, in a die of 90.432 x 90.720 um. The top's die is a 345.6 x
230.4 um rectangle with its north-east corner notched by 120.96 x 92.16 um,
the outline (0, 0), (345.6, 0), (345.6, 138.24), (224.64, 138.24),
(224.64, 230.4), (0, 230.4) in um.

## Targets and results

Figures come from the runs named in `runs/README.rst`; the partition's are
from `eco-cluster-1` (0eba1c1, recorded at 060b95e) and its sign-off run, the
top's from `eco-top-1` (982e4e5) and its sign-off run. The SRAM timing rests
on the kit's typical-only views, so every slack figure is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps | slack >= 0 at 1162.5 ps | partition: +6.2 ps in sign-off; top: all 42 slack items pass in sign-off (+9.8 ps in the flow's report); flat: -27.8 ps on one func-mode scan input path | `eco-cluster-1`, `eco-top-1` |
| Hold at SS, TT and FF, 10 ps | slack >= 0 | partition: +1.9 ps in sign-off; top: pass in sign-off (+3.8 ps at FF in the flow's report); flat: +1.1 ps at FF | same |
| Throughput | 12 operations, 8 MACs per cycle | 12.000, 8.000 | bench `+test=workload` |
| Remote write latency | at most 5 cycles | 3 cycles | bench `+test=latency`, `scripts/targets.py` |
| Remote read latency | at most 8 cycles | 7 cycles | same |
| Partition size | about 26,000 cells (ceiling 52,000) | 26,425 synthesized, `NUM_REGS` = 24 | `synth-sizing` |
| Top's own size | about 12,000 cells (ceiling 24,000) | 9,705 synthesized | `place-top-1` |
| Partition utilization | 48% | 47.6% placed, 50.34% at the final database | `scripts/targets.py` on `eco-cluster-1` |
| Top outline | 1.5:1, notch 35% x 40% | 345.6 x 230.4 um, notch 120.96 x 92.16 um | `place-top-1` |
| Plain top channels | at most 12 um | 11.424 um (C0 to C2), 11.904 um (C2 to C3) | `scripts/targets.py` on `eco-top-1` |
| Skew and insertion | 100 ps, 595 ps through the hierarchy | partition alone 27.0 ps and 218.1 ps at SS (budget 50 and 260 ps); flat over 10,811 registers: insertion 329.5 to 422.5 ps, skew 93.0 ps at SS | `eco-cluster-1`, `eco-top-1` (`make flat`) |
| Routing | no violation | partition: 0 router violations, sign-off routing, DRC and LVS pass (`eco-cluster-1`); top: 0 router violations after its ECO, sign-off routing and LVS pass | same |
| SLVT share | at most 25% | 0.76% of the partition, 0.06% of the top's own cells, 0.67% of the block (123,390 cells) | `scripts/targets.py` on `eco-top-1` |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.26% (1.63 mV); top 7.09% on VDD, 5.00% on VSS (open) | `eco-cluster-1`, `eco-top-1` |
| Power (workload) | none set | partition 12.85 mW at SS on the workload, SRAMs at the specification's 2 mW each (estimate) | `eco-cluster-1` |
| Rules check | clean at both levels | partition: 159 clock segments below M5; top: 129 below M6; no unpadded cell and no wire on a reserved track at either level | `eco-cluster-1`, `eco-top-1` |
| Scan shift | every chain | partition: 4 chains pass; top: all 20 chains pass (the partitions' 16 and the top's 4), on the routed netlists | `eco-cluster-1`, `eco-top-1` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | `make ci` |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.5% of branches | `make ci` |

## Status

Closed:

* specification (`doc/plan.rst`, `doc/interface.rst`) and the design review
  table (`doc/design_review.rst`, R1 to R17);
* the whole RTL at full size, and a reference model with a self-checking
  testbench whose eleven runs pass on the RTL under `signoff`, the second
  review's directed cases among them;
* mutants, 30 of 30 and 20 of 20 caught, and coverage of 99.8% of lines and
  99.5% of branches, both in CI;
* the four-state reset simulation and the reset edge check
  (`scripts/reset_sim.sh`);
* the partition to GDS with its LEF, Liberty (one session for each corner),
  netlist, SPEF and SDC, after an ECO from sign-off's extraction, and its full
  sign-off run: `SIGNOFF PASS picrite_cluster: 27 passed` (`eco-cluster-1`);
* the top to GDS on that partition, after an ECO from sign-off's extraction
  (`eco-top-1`); its full sign-off run in `make signoff` passed 25 groups,
  among them slack (all 42 items), DRC, LVS, crossings, routing, grid,
  parasitics, equivalence, RTL match, gate simulation, bench, coverage,
  mutants, power and levels, and left IR, clocks, electrical and
  constrained open;
* scan shift through all 20 chains of the routed top and its partitions,
  and flat hold, insertion and skew through the hierarchy (422.5 ps and
  93.0 ps at SS against 595 and 100 ps);
* the project's own checks: the rules check (with the partitions' reserved
  tracks in top coordinates), the scan shift simulation, flat timing, the
  target script and the floorplan check, each seen to fail on a bad input.

Open, each with its figure and cause in `signoff/pending`:

* the top's static IR drop: 7.1% on VDD and 5.0% on VSS against 2.5%, worst
  inside C0 once the partitions draw their own power through their M6 pins;
* the top's electrical check: seven inputs meet logic without a buffer
  (reset and top scan inputs), and a slew buffer that the top's ECO added
  drives 0.45 ns;
* the top's clock pin slew at TT on one register tree leaf (139 ps against
  60 ps, 5 pins);
* `scan_out[0]` to `[15]` unconstrained at the top, since the partition's
  timing views are written in func mode and carry no arc to its scan outputs;
* flat timing: one func-mode scan input path at -27.8 ps into a scan flop's
  `SI` pin, which the kit's cell checks although `scan_en` is held at 0;
* the rules check at both levels: 159 clock segments below M5 in the
  partition and 129 below M6 at the top, where the router leaves the trunk
  layers near pins;
* the partition's utilization at the final database (50.3% against 48%);
* the rule that every partition input is registered within 10 um of its pin
  (90 of 471 input registers are farther).

The records are `runs/handoff.rst` and the earlier files in `runs/`.

## Use

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, GNU make and
Python 3. The ASAP7 platform is read where it is installed (`$FLOW_HOME`).

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks with coverage and mutants, the partition through placement, early sign-off of both levels, floorplan and reset checks |
| `make final views LEVEL=picrite_cluster` | the partition to GDS with its ECO stage, and its hand-off views, in `build/picrite_cluster/`; with `build/picrite_cluster/eco_rc/` holding sign-off's SS and FF extraction, the ECO repairs hold and slew from it |
| `make rules LEVEL=...` | the rules check of a routed level |
| `make abstract final LEVEL=picrite PARTITION_DB=build/picrite_cluster/6_final.odb` | the top to GDS on the routed partition's abstract, with its ECO stage as at the partition (`build/picrite/eco_rc/`) |
| `make flat LEVEL=picrite` | flat timing through the hierarchy, both modes at SS and FF, with insertion and skew over every register |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, flat timing, scan shift, reset and target checks (hours) |
| `signoff run signoff/picrite.toml --only lock,design,bench` | the testbench under the sign-off tool |
| `scripts/reset_sim.sh` | the four-state reset simulation and the reset edge check |
| `tests/cases/rules_bad.sh` | the rules check on its clean and bad cases |

Make `build/` a link to a folder outside the checkout to keep results
between clones. Each stage reruns only when the content of its inputs
changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and top-level testbench |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, settings per level, the sequencer pin order |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
| `doc/` | plan, interface, design review, pictures |
| `runs/` | run table and records |
